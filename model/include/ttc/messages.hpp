// Message channels
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <optional>
#include <vector>

#include "ttc/timing.hpp"

namespace ttc {

// Every parser drops a message with a bad CRC, an unknown type or an errored
// unit and then waits for the next idle unit. After a good message it accepts
// a type straight away. A parser that is restarted (BX 0 on the slot and
// front-end channels) drops any message in progress and is ready for a type
// at once.
struct ChannelCounters {
    uint64_t messages = 0;
    uint64_t crc_errors = 0;
    uint64_t unknown_types = 0;
    uint64_t dropped = 0;  // errored unit or restart inside a message
};

// Slot messages

enum class SlotMessageType : uint8_t { OrbitNumber = 0x01, TimingSettings = 0x02, Command = 0x03 };

struct SlotMessage {
    SlotMessageType type = SlotMessageType::OrbitNumber;
    uint32_t orbit = 0;        // OrbitNumber
    TimingSettings settings;   // TimingSettings
    uint8_t command = 0;       // Command
    uint16_t argument = 0;     // Command
};

// Body bytes of a type, or -1 for an unknown type
int slot_body_length(uint8_t type);

// Type, body and CRC-8
std::vector<uint8_t> encode_slot_message(const SlotMessage& message);

struct ChannelByte {
    uint8_t value = 0;
    bool ok = true;             // every nibble or symbol came from a delivered frame
    bool orbit_start = false;   // first byte after BX 0
};

// Collects the nibbles of one slot into bytes, high nibble first. The
// nibbles are those of the message, with the slot index already removed.
class SlotByteAssembler {
public:
    explicit SlotByteAssembler(int slot = 0) : slot_(slot) {}

    void reset();
    void set_slot(int slot) { slot_ = slot; reset(); }
    int slot() const { return slot_; }
    std::optional<ChannelByte> push(int bunch, uint8_t nibble, bool ok);

private:
    int slot_;
    bool high_ = true;
    bool first_ = false;
    uint8_t value_ = 0;
    bool ok_ = true;
};

class SlotMessageParser {
public:
    void reset();

    // Drop a message left incomplete at BX 0 and expect a type byte
    void start_orbit();

    std::optional<SlotMessage> push(const ChannelByte& byte);
    const ChannelCounters& counters() const { return counters_; }

private:
    enum class Mode { Idle, Body, Discard };
    Mode mode_ = Mode::Idle;
    std::vector<uint8_t> bytes_;
    int expected_ = 0;
    ChannelCounters counters_;
};

// Takes the SLOT field of every BX as received, removes the slot index from
// the nibbles of its own slot and restarts the parser at BX 0
class SlotChannelReceiver {
public:
    explicit SlotChannelReceiver(int slot = 0) : assembler_(slot) {}

    void reset();
    void set_slot(int slot) { assembler_.set_slot(slot); parser_.reset(); }
    int slot() const { return assembler_.slot(); }
    std::optional<SlotMessage> push(int bunch, uint8_t nibble, bool ok);
    const ChannelCounters& counters() const { return parser_.counters(); }

private:
    SlotByteAssembler assembler_;
    SlotMessageParser parser_;
};

// Sends messages on one slot with an idle byte after each. The messages given
// at the start of an orbit go first and are dropped if they are not sent by
// its end. A message that does not end, with its idle byte, before the next
// BX 0 waits for the next orbit, and a trailing odd nibble is sent as 0.
class SlotChannelSender {
public:
    explicit SlotChannelSender(int slot = 0) : slot_(slot) {}

    void reset();
    void queue(const std::vector<uint8_t>& message);
    void start_orbit(const std::vector<std::vector<uint8_t>>& first);

    // SLOT field to send at this BX, the nibble exclusive-ored with the slot
    // index, or 0 when the BX belongs to another slot
    uint8_t nibble(int bunch, int orbit_length);
    bool idle() const { return queue_.empty() && orbit_queue_.empty() && current_.empty(); }

private:
    int slot_;
    std::deque<std::vector<uint8_t>> queue_;
    std::deque<std::vector<uint8_t>> orbit_queue_;
    std::vector<uint8_t> current_;   // message bytes followed by its idle byte
    std::size_t position_ = 0;       // nibbles of current_ sent
};

// Nibbles of one slot in an orbit
int slot_nibbles_per_orbit(int slot, int orbit_length);

// Front-end message channel

enum class FrontEndMessageType : uint8_t { Timing = 0x01, ScRequest = 0x02 };

enum TimingFlag : uint8_t { kFlagHbfStart = 1u << 0, kFlagStfStart = 1u << 1 };

// Tracking interval code N, sent in flag bits 7:2 of TIMING. A front-end
// sends a TRACK every 128 x (N + 1) return frames.
constexpr int kTrackIntervalDefault = 31;
constexpr int kTrackIntervalMax = 63;
constexpr int track_interval_frames(int code) { return 128 * (code + 1); }

enum class ScOperation : uint8_t { Read = 1, Write = 2, Sync = 3 };

struct FrontEndMessage {
    FrontEndMessageType type = FrontEndMessageType::Timing;
    uint32_t orbit = 0;          // Timing
    uint8_t hbf_length = 1;      // Timing
    uint16_t hbf_per_stf = 256;  // Timing
    uint8_t flags = 0;           // Timing, bits 1:0 of the flags byte
    uint8_t track_interval = kTrackIntervalDefault;   // Timing, bits 7:2 of the flags byte
    uint8_t sequence = 0;        // ScRequest
    uint8_t operation = 0;       // ScRequest
    uint16_t address = 0;        // ScRequest
    uint32_t data = 0;           // ScRequest
};

int front_end_body_length(uint8_t type);
std::vector<uint8_t> encode_front_end_message(const FrontEndMessage& message);

// Four symbols per byte, most significant pair first
std::vector<uint8_t> bytes_to_symbols2(const std::vector<uint8_t>& bytes);

constexpr int kTimingMessageSymbols = 40;

// Symbols of the TIMING message at BX 0 to 39 of an orbit
std::array<uint8_t, kTimingMessageSymbols> timing_message_symbols(uint32_t orbit,
                                                                  const TimingSettings& settings,
                                                                  int track_interval = kTrackIntervalDefault);

FrontEndMessage make_timing_message(uint32_t orbit, const TimingSettings& settings,
                                    int track_interval = kTrackIntervalDefault);

class FrontEndChannelReceiver {
public:
    void reset();
    std::optional<FrontEndMessage> push(int bunch, uint8_t symbol, bool ok);
    const ChannelCounters& counters() const { return counters_; }

private:
    enum class Mode { Idle, Body, Discard };
    Mode mode_ = Mode::Idle;
    bool have_byte_ = false;
    int symbols_ = 0;
    uint8_t value_ = 0;
    bool ok_ = true;
    std::vector<uint8_t> bytes_;
    int expected_ = 0;
    ChannelCounters counters_;

    std::optional<FrontEndMessage> take(uint8_t value, bool ok);
};

// Card side of one link: TIMING at BX 0, then queued SC_REQUESTs where they fit
class FrontEndChannelSender {
public:
    void reset();
    void queue_request(const FrontEndMessage& request);
    std::size_t queued() const { return requests_.size(); }

    // At BX 0 the caller passes the TIMING message of the orbit
    uint8_t symbol(int bunch, int orbit_length, const FrontEndMessage& timing);

private:
    std::deque<FrontEndMessage> requests_;
    std::vector<uint8_t> current_;   // symbols followed by an idle byte
    std::size_t position_ = 0;
};

// Return and upstream message channel

enum class ReturnMessageType : uint8_t { Ack = 0x01, Buffer = 0x02, ScReply = 0x03, Track = 0x04, Report = 0x10 };

// Tracking gaps, in return frames
constexpr int kTrackGap = 40;       // gap frames after the CRC symbol of a TRACK
constexpr int kTrackIgnored = 38;   // gap frames, from the first, that the card ignores

struct ReturnMessage {
    ReturnMessageType type = ReturnMessageType::Ack;
    uint32_t orbit = 0;           // Ack, Report
    uint8_t status = 0;           // Ack, ScReply (4 bits)
    uint8_t buffer_level = 0;     // Buffer
    uint8_t flags = 0;            // Buffer (4 bits)
    uint8_t sequence = 0;         // ScReply
    uint8_t reserved = 0;         // ScReply (4 bits)
    uint32_t data = 0;            // ScReply
    uint16_t ack_mask = 0;        // Report
    uint16_t busy_mask = 0;       // Report
    uint8_t worst_buffer = 0;     // Report

    bool operator==(const ReturnMessage& other) const;
    bool operator!=(const ReturnMessage& other) const { return !(*this == other); }
};

int return_body_symbols(uint8_t type);

// Type, body and CRC-6 symbols
std::vector<uint8_t> encode_return_message(const ReturnMessage& message);

class ReturnChannelParser {
public:
    void reset();
    std::optional<ReturnMessage> push(uint8_t symbol, bool ok);
    // Wait for the next idle symbol, as after a bad CRC
    void discard() { mode_ = Mode::Discard; }
    const ChannelCounters& counters() const { return counters_; }

private:
    enum class Mode { Idle, Body, Discard };
    Mode mode_ = Mode::Idle;
    std::vector<uint8_t> symbols_;
    int expected_ = 0;
    ChannelCounters counters_;
};

// Sends queued messages with one idle symbol after each. A message starts
// only when it and its idle symbol fit into the room given, the frames left
// before the next TRACK falls due, this one included.
class ReturnChannelSender {
public:
    void reset();
    void queue(const ReturnMessage& message);
    uint8_t next_symbol(int room = 1 << 30);
    // A queued message waited for want of room in the last call
    bool held() const { return held_; }
    bool idle() const { return queue_.empty() && current_.empty(); }
    // The idle symbol after the last message has been sent, so one may start
    bool between_messages() const { return current_.empty(); }
    std::size_t queued() const { return queue_.size(); }
    // Type of the message whose CRC symbol the last call sent
    std::optional<ReturnMessageType> ended() const { return ended_; }

private:
    std::deque<ReturnMessage> queue_;
    std::vector<uint8_t> current_;
    ReturnMessageType current_type_ = ReturnMessageType::Ack;
    std::size_t position_ = 0;
    bool held_ = false;
    std::optional<ReturnMessageType> ended_;
};

}  // namespace ttc
