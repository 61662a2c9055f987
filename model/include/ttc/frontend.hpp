// Front-end model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <optional>
#include <vector>

#include "ttc/delineator.hpp"
#include "ttc/hamming.hpp"
#include "ttc/messages.hpp"
#include "ttc/timing.hpp"

namespace ttc {

struct FrontEndConfig {
    int link = 0;
    int orbit_length = kOrbitLengthDefault;
    int ack_delay_bx = 0;          // BX from the end of the TIMING message to the acknowledge
    int buffer_period_bx = 0;      // 0 sends BUFFER only when the level changes
    bool acknowledge = true;
    // Answer NOSYNC after construction and every reset until a SYNC arrives
    bool require_sync = false;
};

// One judged downlink frame as the front-end sees it
struct FrontEndFrame {
    FrameReport report;
    bool usable = false;           // delivered: in SYNC, neither uncorrectable nor suspect
    bool bc0 = false;              // false unless usable
    uint8_t trigger_index = 0;     // 0 unless usable
    uint8_t symbol = 0;
    int bunch = -1;                // own bunch count of this frame, -1 before the first BC0
    std::optional<uint32_t> orbit; // own orbit count, unknown until a TIMING message
};

// One return frame as the front-end sends it
struct ReturnFrameSent {
    uint16_t frame = 0;            // F[11:0]
    uint8_t payload = 0;           // R[7:0] before scrambling
    bool track_type = false;       // carries the type symbol of a TRACK
    bool track_crc = false;        // carries the CRC symbol of a TRACK
    int gap = 0;                   // frame of the tracking gap, 1 to TRACK_GAP, or 0
    int after_reset = 0;           // frame of the idle run after a reset, 1 to TRACK_GAP, or 0
};

struct FrontEndCounters {
    uint64_t frames = 0;
    uint64_t triggers = 0;
    uint64_t bc0 = 0;
    uint64_t bc0_misplaced = 0;    // BC0 where the own count was not at 0
    uint64_t timing_messages = 0;
    uint64_t sc_executed = 0;
    uint64_t sc_duplicates = 0;
    uint64_t acks = 0;
    uint64_t buffer_records = 0;   // BUFFER messages queued
    uint64_t buffers_sent = 0;     // BUFFER messages whose CRC symbol has been sent
    uint64_t tracks = 0;
    uint64_t holds = 0;            // frames in which a queued message waited for the next TRACK
};

// An acknowledge is made at the TIMING message of every heartbeat-frame start
// for the previous heartbeat frame, if the front-end saw that one start.
// After construction and after every reset the return link sends TRACK_GAP
// frames with the idle symbol and busy set, then a TRACK at once, and then a
// TRACK every tracking interval, which every TIMING message sets and a reset
// keeps. A message starts only when it and its idle symbol end before the
// next TRACK is due. A reset cuts short a TRACK or gap in progress.
class FrontEndModel {
public:
    // Throws std::invalid_argument for an orbit length that the card rejects
    explicit FrontEndModel(FrontEndConfig config = {});

    // Lose the bunch and orbit counts, messages and acknowledge state until
    // the next BC0 and TIMING message. The link stays delineated unless
    // link_too is set.
    void reset(bool link_too = false);

    // Downlink, one bit at a time, first bit of a frame first
    std::optional<FrontEndFrame> push_downlink_bit(int bit);

    // Return frame for the next BX
    ReturnFrameSent send_return_frame();
    uint16_t next_return_frame() { return send_return_frame().frame; }

    void set_busy(bool busy) { busy_ = busy; }
    bool busy() const { return busy_; }
    void set_buffer_level(uint8_t level, uint8_t flags = 0);
    void queue_return_message(const ReturnMessage& message) { sender_.queue(message); }
    void set_acknowledge(bool enabled) { config_.acknowledge = enabled; }
    void set_buffer_period(int frames) { config_.buffer_period_bx = frames; }
    // Fill every free slot of the return channel with a BUFFER message. A
    // BUFFER starts only in a frame in which nothing else is waiting and it
    // fits before the next TRACK, so it never delays another message.
    void set_buffer_flood(bool on) { buffer_flood_ = on; }

    // Slow-control test controls: delay every SC_REPLY, hold them back, or
    // lose the next requests or replies on the link
    void set_reply_delay(int frames) { reply_delay_ = frames; }
    void hold_replies(bool hold) { hold_replies_ = hold; }
    void drop_requests(int count) { drop_requests_ += count; }
    void drop_replies(int count) { drop_replies_ += count; }
    bool synchronized() const { return synchronized_; }
    // Called for every read or write that the front-end executes
    std::function<void(uint8_t operation, uint16_t address, uint32_t data, uint32_t value)> on_execute;
    // Called for every SC_REQUEST on the link, lost ones included
    std::function<void(const FrontEndMessage& message, bool lost)> on_request;

    // Register space behind SC_REQUEST, 0 where never written
    uint32_t read_register(uint16_t address) const;
    void write_register(uint16_t address, uint32_t data) { registers_[address] = data; }

    // Tracking interval code in force, the default until a TIMING message
    int track_interval() const { return track_interval_; }

    SyncState link_state() const { return delineator_.state(); }
    int bunch() const { return bunch_; }
    std::optional<uint32_t> orbit() const { return orbit_; }
    const std::vector<FrontEndMessage>& timing_messages() const { return timing_messages_; }
    const std::vector<FrontEndMessage>& requests() const { return requests_; }
    const std::vector<uint32_t>& acknowledged_orbits() const { return acknowledged_; }
    const FrontEndCounters& counters() const { return counters_; }
    const Delineator12& delineator() const { return delineator_; }
    const FrontEndChannelReceiver& channel() const { return channel_; }

private:
    void take_frame(FrontEndFrame& frame);
    void take_message(const FrontEndMessage& message);
    void send_reply(const ReturnMessage& reply);

    FrontEndConfig config_;
    Delineator12 delineator_;
    FrontEndChannelReceiver channel_;
    FrameStream12 return_stream_;
    ReturnChannelSender sender_;
    int bunch_ = -1;
    std::optional<uint32_t> orbit_;
    std::optional<uint32_t> open_hbf_;
    bool busy_ = false;
    uint8_t buffer_level_ = 0;
    uint8_t buffer_flags_ = 0;
    bool buffer_changed_ = false;
    int buffer_countdown_ = 0;
    bool buffer_flood_ = false;
    std::deque<std::pair<int, uint32_t>> pending_acks_;   // countdown, orbit
    int strobes_due_ = 0;
    int track_interval_ = kTrackIntervalDefault;
    int since_track_ = 0;          // frames since the last TRACK started
    bool first_track_ = true;      // the TRACK after the idle run of a reset is due
    int track_frame_ = -1;         // frame of the TRACK and its gap being sent, or -1
    int after_reset_ = 0;          // frames of the idle run after a reset already sent
    bool gap_busy_ = false;
    std::optional<uint8_t> last_sequence_;
    ReturnMessage last_reply_;
    std::map<uint16_t, uint32_t> registers_;
    bool synchronized_ = false;
    int reply_delay_ = 0;
    bool hold_replies_ = false;
    int drop_requests_ = 0;
    int drop_replies_ = 0;
    std::deque<std::pair<int, ReturnMessage>> delayed_replies_;   // frames to wait, reply
    std::vector<FrontEndMessage> timing_messages_;
    std::vector<FrontEndMessage> requests_;
    std::vector<uint32_t> acknowledged_;
    FrontEndCounters counters_;
};

}  // namespace ttc
