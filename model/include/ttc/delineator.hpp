// Frame delineators
#pragma once

#include <cstdint>
#include <optional>

#include "ttc/hamming.hpp"
#include "ttc/scrambler.hpp"

namespace ttc {

enum class SyncState : uint8_t { Hunt, Presync, Sync };

const char* to_string(SyncState state);

struct DelineatorRules {
    int presync_frames = 16;  // good frames, the first one included, from HUNT to SYNC
    int loss_frames = 4;      // consecutive bad frames in SYNC that go to HUNT
};

// One report per judged frame. The offset is the position, modulo 12, of the
// frame's first bit (or bit pair) counted from the first one pushed after reset.
// Every judged frame goes through the descrambler, so payload is only
// meaningful once the stream has been clean for seven payload bits.
struct FrameReport {
    SyncState state = SyncState::Hunt;       // state in which the frame was judged
    SyncState next_state = SyncState::Hunt;
    int offset = 0;
    uint32_t frame = 0;       // received F, 12 or 24 bits
    uint8_t check = 0;        // syndrome, or CRC4(F[23:4]) ^ ~F[3:0]
    FrameStatus status = FrameStatus::Good;
    uint32_t scrambled = 0;   // corrected scrambled payload
    uint32_t payload = 0;     // descrambled P[7:0] or D[19:0]
    bool delivered = false;   // judged in SYNC and neither uncorrectable nor suspect
    bool ignored = false;     // judged in SYNC as a frame to ignore, never delivered
};

struct DelineatorCounters {
    uint64_t frames = 0;
    uint64_t corrected = 0;       // in SYNC
    uint64_t uncorrectable = 0;   // in SYNC, CRC errors on the downlink
    uint64_t suspect = 0;         // in SYNC
    uint64_t slips = 0;
    uint64_t sync_losses = 0;
    uint64_t ignored = 0;         // in SYNC, counted in none of the above
};

// State machine shared by both delineators
class SyncMachine {
public:
    explicit SyncMachine(DelineatorRules rules) : rules_(rules) {}

    void reset();
    void enter_presync(int offset);

    // Ignore the next frames judged in SYNC. The loss rule skips them, and an
    // uncorrectable one still makes the frame after it suspect.
    void ignore_frames(int count) { ignore_ = count; }
    int frames_to_ignore() const { return ignore_; }

    // Judge a frame and fill in state, next_state, offset, status and delivered
    void judge(FrameReport& report, bool clean, bool uncorrectable);

    SyncState state() const { return state_; }
    int offset() const { return offset_; }
    int take_skip() { int skip = skip_; skip_ = 0; return skip; }
    const DelineatorCounters& counters() const { return counters_; }

private:
    void slip();

    DelineatorRules rules_;
    SyncState state_ = SyncState::Hunt;
    int offset_ = 0;
    int skip_ = 0;
    int good_run_ = 0;
    int bad_run_ = 0;
    bool last_bad_ = false;
    int ignore_ = 0;
    DelineatorCounters counters_;
};

// 12-bit streams, one bit at a time. In HUNT and PRESYNC a frame is good only
// with a zero syndrome, and in SYNC a correctable frame is corrected and used.
class Delineator12 {
public:
    explicit Delineator12(DelineatorRules rules = {});

    void reset();
    std::optional<FrameReport> push_bit(int bit);

    // Start PRESYNC with no good frame counted, with frames at the given offset
    // from the next bit on. The return-link aligner does this after its eye scan.
    void enter_presync(int offset);

    // The card ignores the first frames of a tracking gap
    void ignore_frames(int count) { machine_.ignore_frames(count); }
    int frames_to_ignore() const { return machine_.frames_to_ignore(); }

    SyncState state() const { return machine_.state(); }
    int offset() const { return machine_.offset(); }
    const DelineatorCounters& counters() const { return machine_.counters(); }

private:
    SyncMachine machine_;
    int position_ = 0;   // bits pushed since reset, modulo 12
    int skip_ = 0;
    int bits_ = 0;
    uint16_t shift_ = 0;
    Descrambler descrambler_;
};

// Downlink, one bit pair at a time (lane 0 and lane 1 of the same UI). Both
// lanes share one offset.
class DownlinkDelineator {
public:
    explicit DownlinkDelineator(DelineatorRules rules = {});

    void reset();
    std::optional<FrameReport> push_pair(int lane0_bit, int lane1_bit);

    SyncState state() const { return machine_.state(); }
    int offset() const { return machine_.offset(); }
    const DelineatorCounters& counters() const { return machine_.counters(); }

private:
    SyncMachine machine_;
    int skip_ = 0;
    int pairs_ = 0;
    uint32_t shift_ = 0;
    Descrambler descrambler_;
};

inline uint16_t report_code(const FrameReport& report) { return static_cast<uint16_t>(report.payload >> 4); }
inline uint8_t report_slot(const FrameReport& report) { return static_cast<uint8_t>(report.payload & 0xf); }

}  // namespace ttc
