// Message channels

#include "ttc/messages.hpp"

#include <utility>

#include "ttc/crc.hpp"

namespace ttc {

namespace {

void put_bytes(std::vector<uint8_t>& out, uint64_t value, int bytes)
{
    for (int i = bytes - 1; i >= 0; --i)
        out.push_back(static_cast<uint8_t>(value >> (8 * i)));
}

uint64_t get_bytes(const std::vector<uint8_t>& in, std::size_t& position, int bytes)
{
    uint64_t value = 0;
    for (int i = 0; i < bytes; ++i)
        value = (value << 8) | in[position++];
    return value;
}

// Bit field packing for the 6-bit channel
class BitWriter {
public:
    void put(uint64_t value, int width)
    {
        for (int i = width - 1; i >= 0; --i)
            bits_.push_back(static_cast<uint8_t>((value >> i) & 1));
    }

    std::vector<uint8_t> symbols(int count) const
    {
        std::vector<uint8_t> out(count, 0);
        for (std::size_t i = 0; i < bits_.size(); ++i)
            out[i / 6] = static_cast<uint8_t>(out[i / 6] | (bits_[i] << (5 - i % 6)));
        return out;
    }

private:
    std::vector<uint8_t> bits_;
};

class BitReader {
public:
    BitReader(const std::vector<uint8_t>& symbols, std::size_t first, std::size_t count)
    {
        for (std::size_t i = first; i < first + count; ++i)
            for (int bit = 5; bit >= 0; --bit)
                bits_.push_back((symbols[i] >> bit) & 1);
    }

    uint64_t get(int width)
    {
        uint64_t value = 0;
        for (int i = 0; i < width; ++i)
            value = (value << 1) | bits_[position_++];
        return value;
    }

private:
    std::vector<uint8_t> bits_;
    std::size_t position_ = 0;
};

}  // namespace

// Slot messages

int slot_body_length(uint8_t type)
{
    switch (type) {
    case 0x01: return 4;
    case 0x02: return 7;
    case 0x03: return 3;
    default: return -1;
    }
}

std::vector<uint8_t> encode_slot_message(const SlotMessage& message)
{
    std::vector<uint8_t> out{static_cast<uint8_t>(message.type)};
    switch (message.type) {
    case SlotMessageType::OrbitNumber:
        put_bytes(out, message.orbit, 4);
        break;
    case SlotMessageType::TimingSettings:
        put_bytes(out, message.settings.effective_orbit, 4);
        put_bytes(out, message.settings.hbf_length, 1);
        put_bytes(out, message.settings.hbf_per_stf, 2);
        break;
    case SlotMessageType::Command:
        put_bytes(out, message.command, 1);
        put_bytes(out, message.argument, 2);
        break;
    }
    out.push_back(crc8(out));
    return out;
}

namespace {

SlotMessage decode_slot_message(const std::vector<uint8_t>& bytes)
{
    SlotMessage message;
    message.type = static_cast<SlotMessageType>(bytes[0]);
    std::size_t position = 1;
    switch (message.type) {
    case SlotMessageType::OrbitNumber:
        message.orbit = static_cast<uint32_t>(get_bytes(bytes, position, 4));
        break;
    case SlotMessageType::TimingSettings:
        message.settings.effective_orbit = static_cast<uint32_t>(get_bytes(bytes, position, 4));
        message.settings.hbf_length = static_cast<uint8_t>(get_bytes(bytes, position, 1));
        message.settings.hbf_per_stf = static_cast<uint16_t>(get_bytes(bytes, position, 2));
        break;
    case SlotMessageType::Command:
        message.command = static_cast<uint8_t>(get_bytes(bytes, position, 1));
        message.argument = static_cast<uint16_t>(get_bytes(bytes, position, 2));
        break;
    }
    return message;
}

// Byte-oriented parser shared by the slot and front-end channels
enum class ParseMode { Idle, Body, Discard };

template <typename LengthOf>
bool parse_byte(ParseMode& mode, std::vector<uint8_t>& bytes, int& expected, ChannelCounters& counters,
                uint8_t value, bool ok, LengthOf length_of)
{
    switch (mode) {
    case ParseMode::Idle:
        if (!ok) {
            mode = ParseMode::Discard;
        } else if (value != 0) {
            int length = length_of(value);
            if (length < 0) {
                ++counters.unknown_types;
                mode = ParseMode::Discard;
            } else {
                bytes.assign(1, value);
                expected = length + 2;
                mode = ParseMode::Body;
            }
        }
        return false;

    case ParseMode::Body:
        if (!ok) {
            ++counters.dropped;
            mode = ParseMode::Discard;
            return false;
        }
        bytes.push_back(value);
        if (static_cast<int>(bytes.size()) < expected)
            return false;
        if (crc8(bytes.data(), bytes.size() - 1) != bytes.back()) {
            ++counters.crc_errors;
            mode = ParseMode::Discard;
            return false;
        }
        ++counters.messages;
        mode = ParseMode::Idle;
        return true;

    case ParseMode::Discard:
        if (ok && value == 0)
            mode = ParseMode::Idle;
        return false;
    }
    return false;
}

}  // namespace

void SlotByteAssembler::reset()
{
    high_ = true;
    first_ = false;
    value_ = 0;
    ok_ = true;
}

std::optional<ChannelByte> SlotByteAssembler::push(int bunch, uint8_t nibble, bool ok)
{
    // Drop an incomplete byte at the orbit boundary
    if (bunch == 0) {
        high_ = true;
        first_ = true;
    }
    if (bunch < 0 || bunch % 16 != slot_)
        return std::nullopt;

    if (high_) {
        value_ = static_cast<uint8_t>((nibble & 0xf) << 4);
        ok_ = ok;
        high_ = false;
        return std::nullopt;
    }
    ChannelByte byte;
    byte.value = static_cast<uint8_t>(value_ | (nibble & 0xf));
    byte.ok = ok_ && ok;
    byte.orbit_start = first_;
    first_ = false;
    high_ = true;
    return byte;
}

void SlotMessageParser::reset()
{
    mode_ = Mode::Idle;
    bytes_.clear();
    expected_ = 0;
    counters_ = {};
}

void SlotMessageParser::start_orbit()
{
    if (mode_ == Mode::Body)
        ++counters_.dropped;
    mode_ = Mode::Idle;
}

std::optional<SlotMessage> SlotMessageParser::push(const ChannelByte& byte)
{
    if (byte.orbit_start)
        start_orbit();
    ParseMode mode = static_cast<ParseMode>(mode_);
    bool done = parse_byte(mode, bytes_, expected_, counters_, byte.value, byte.ok,
                           [](uint8_t type) { return slot_body_length(type); });
    mode_ = static_cast<Mode>(mode);
    if (!done)
        return std::nullopt;
    return decode_slot_message(bytes_);
}

void SlotChannelReceiver::reset()
{
    assembler_.reset();
    parser_.reset();
}

std::optional<SlotMessage> SlotChannelReceiver::push(int bunch, uint8_t nibble, bool ok)
{
    if (bunch == 0)
        parser_.start_orbit();

    // Remove the slot index
    nibble = static_cast<uint8_t>((nibble ^ assembler_.slot()) & 0xf);
    auto byte = assembler_.push(bunch, nibble, ok);
    if (!byte)
        return std::nullopt;
    return parser_.push(*byte);
}

int slot_nibbles_per_orbit(int slot, int orbit_length)
{
    if (slot >= orbit_length)
        return 0;
    return (orbit_length - slot + 15) / 16;
}

void SlotChannelSender::reset()
{
    queue_.clear();
    orbit_queue_.clear();
    current_.clear();
    position_ = 0;
}

void SlotChannelSender::queue(const std::vector<uint8_t>& message) { queue_.push_back(message); }

void SlotChannelSender::start_orbit(const std::vector<std::vector<uint8_t>>& first)
{
    orbit_queue_.assign(first.begin(), first.end());
}

uint8_t SlotChannelSender::nibble(int bunch, int orbit_length)
{
    if (bunch < 0 || bunch % 16 != slot_)
        return 0;
    int index = bunch / 16;
    int remaining = slot_nibbles_per_orbit(slot_, orbit_length) - index;

    // Start a message only where it and its idle byte end in this orbit
    if (current_.empty() && index % 2 == 0) {
        auto fits = [&](const std::vector<uint8_t>& message) {
            return 2 * static_cast<int>(message.size() + 1) <= remaining;
        };
        std::deque<std::vector<uint8_t>>* source = !orbit_queue_.empty() ? &orbit_queue_ : &queue_;
        if (!source->empty() && fits(source->front())) {
            current_ = source->front();
            current_.push_back(0);
            source->pop_front();
            position_ = 0;
        }
    }

    // Drop the orbit's own messages at its last nibble
    if (remaining == 1)
        orbit_queue_.clear();

    // Send the nibble, or an idle one, exclusive-ored with the slot index
    uint8_t value = 0;
    if (!current_.empty()) {
        uint8_t byte = current_[position_ / 2];
        value = position_ % 2 == 0 ? static_cast<uint8_t>(byte >> 4) : static_cast<uint8_t>(byte & 0xf);
        if (++position_ == 2 * current_.size())
            current_.clear();
    }
    return static_cast<uint8_t>(value ^ slot_);
}

// Front-end message channel

int front_end_body_length(uint8_t type)
{
    switch (type) {
    case 0x01: return 8;
    case 0x02: return 8;
    default: return -1;
    }
}

std::vector<uint8_t> encode_front_end_message(const FrontEndMessage& message)
{
    std::vector<uint8_t> out{static_cast<uint8_t>(message.type)};
    if (message.type == FrontEndMessageType::Timing) {
        put_bytes(out, message.orbit, 4);
        put_bytes(out, message.hbf_length, 1);
        put_bytes(out, message.hbf_per_stf, 2);
        put_bytes(out, static_cast<uint32_t>((message.flags & 0x3) | (message.track_interval & 0x3f) << 2), 1);
    } else {
        put_bytes(out, message.sequence, 1);
        put_bytes(out, message.operation, 1);
        put_bytes(out, message.address, 2);
        put_bytes(out, message.data, 4);
    }
    out.push_back(crc8(out));
    return out;
}

std::vector<uint8_t> bytes_to_symbols2(const std::vector<uint8_t>& bytes)
{
    std::vector<uint8_t> symbols;
    symbols.reserve(bytes.size() * 4);
    for (uint8_t byte : bytes)
        for (int shift = 6; shift >= 0; shift -= 2)
            symbols.push_back(static_cast<uint8_t>((byte >> shift) & 3));
    return symbols;
}

FrontEndMessage make_timing_message(uint32_t orbit, const TimingSettings& settings, int track_interval)
{
    FrontEndMessage message;
    message.type = FrontEndMessageType::Timing;
    message.orbit = orbit;
    message.hbf_length = settings.hbf_length;
    message.hbf_per_stf = settings.hbf_per_stf;
    message.flags = static_cast<uint8_t>((is_hbf_start(settings, orbit) ? kFlagHbfStart : 0) |
                                         (is_stf_start(settings, orbit) ? kFlagStfStart : 0));
    message.track_interval = static_cast<uint8_t>(track_interval);
    return message;
}

std::array<uint8_t, kTimingMessageSymbols> timing_message_symbols(uint32_t orbit, const TimingSettings& settings,
                                                                  int track_interval)
{
    auto symbols = bytes_to_symbols2(encode_front_end_message(make_timing_message(orbit, settings, track_interval)));
    std::array<uint8_t, kTimingMessageSymbols> out{};
    for (int i = 0; i < kTimingMessageSymbols; ++i)
        out[i] = symbols[i];
    return out;
}

namespace {

FrontEndMessage decode_front_end_message(const std::vector<uint8_t>& bytes)
{
    FrontEndMessage message;
    message.type = static_cast<FrontEndMessageType>(bytes[0]);
    std::size_t position = 1;
    if (message.type == FrontEndMessageType::Timing) {
        message.orbit = static_cast<uint32_t>(get_bytes(bytes, position, 4));
        message.hbf_length = static_cast<uint8_t>(get_bytes(bytes, position, 1));
        message.hbf_per_stf = static_cast<uint16_t>(get_bytes(bytes, position, 2));
        uint8_t flags = static_cast<uint8_t>(get_bytes(bytes, position, 1));
        message.flags = flags & 0x3;
        message.track_interval = flags >> 2;
    } else {
        message.sequence = static_cast<uint8_t>(get_bytes(bytes, position, 1));
        message.operation = static_cast<uint8_t>(get_bytes(bytes, position, 1));
        message.address = static_cast<uint16_t>(get_bytes(bytes, position, 2));
        message.data = static_cast<uint32_t>(get_bytes(bytes, position, 4));
    }
    return message;
}

}  // namespace

void FrontEndChannelReceiver::reset()
{
    mode_ = Mode::Idle;
    have_byte_ = false;
    symbols_ = 0;
    value_ = 0;
    ok_ = true;
    bytes_.clear();
    expected_ = 0;
    counters_ = {};
}

std::optional<FrontEndMessage> FrontEndChannelReceiver::take(uint8_t value, bool ok)
{
    ParseMode mode = static_cast<ParseMode>(mode_);
    bool done = parse_byte(mode, bytes_, expected_, counters_, value, ok,
                           [](uint8_t type) { return front_end_body_length(type); });
    mode_ = static_cast<Mode>(mode);
    if (!done)
        return std::nullopt;
    return decode_front_end_message(bytes_);
}

std::optional<FrontEndMessage> FrontEndChannelReceiver::push(int bunch, uint8_t symbol, bool ok)
{
    if (bunch < 0)
        return std::nullopt;

    // Restart the parser at BX 0, where a TIMING message begins
    if (bunch == 0) {
        if (mode_ == Mode::Body)
            ++counters_.dropped;
        mode_ = Mode::Idle;
    }
    if (bunch % 4 == 0) {
        have_byte_ = true;
        symbols_ = 0;
        value_ = 0;
        ok_ = true;
    }
    if (!have_byte_)
        return std::nullopt;

    value_ = static_cast<uint8_t>((value_ << 2) | (symbol & 3));
    ok_ = ok_ && ok;
    if (++symbols_ < 4)
        return std::nullopt;
    have_byte_ = false;
    return take(value_, ok_);
}

void FrontEndChannelSender::reset()
{
    requests_.clear();
    current_.clear();
    position_ = 0;
}

void FrontEndChannelSender::queue_request(const FrontEndMessage& request) { requests_.push_back(request); }

uint8_t FrontEndChannelSender::symbol(int bunch, int orbit_length, const FrontEndMessage& timing)
{
    auto load = [&](const FrontEndMessage& message) {
        current_ = bytes_to_symbols2(encode_front_end_message(message));
        current_.insert(current_.end(), 4, 0);
        position_ = 0;
    };

    if (bunch == 0) {
        load(timing);
    } else if (current_.empty() && bunch % 4 == 0 && !requests_.empty() &&
               bunch + kTimingMessageSymbols + 4 <= orbit_length) {
        load(requests_.front());
        requests_.pop_front();
    }

    if (current_.empty())
        return 0;
    uint8_t value = current_[position_];
    if (++position_ == current_.size())
        current_.clear();
    return value;
}

// Return and upstream message channel

bool ReturnMessage::operator==(const ReturnMessage& other) const
{
    if (type != other.type)
        return false;
    switch (type) {
    case ReturnMessageType::Ack:
        return orbit == other.orbit && status == other.status;
    case ReturnMessageType::Buffer:
        return buffer_level == other.buffer_level && flags == other.flags;
    case ReturnMessageType::ScReply:
        return sequence == other.sequence && status == other.status && reserved == other.reserved &&
               data == other.data;
    case ReturnMessageType::Track:
        return true;
    case ReturnMessageType::Report:
        return orbit == other.orbit && ack_mask == other.ack_mask && busy_mask == other.busy_mask &&
               worst_buffer == other.worst_buffer;
    }
    return false;
}

int return_body_symbols(uint8_t type)
{
    switch (type) {
    case 0x01: return 6;
    case 0x02: return 2;
    case 0x03: return 8;
    case 0x04: return 0;
    case 0x10: return 12;
    default: return -1;
    }
}

std::vector<uint8_t> encode_return_message(const ReturnMessage& message)
{
    BitWriter body;
    switch (message.type) {
    case ReturnMessageType::Ack:
        body.put(message.orbit, 32);
        body.put(message.status, 4);
        break;
    case ReturnMessageType::Buffer:
        body.put(message.buffer_level, 8);
        body.put(message.flags, 4);
        break;
    case ReturnMessageType::ScReply:
        body.put(message.sequence, 8);
        body.put(message.status, 4);
        body.put(message.reserved, 4);
        body.put(message.data, 32);
        break;
    case ReturnMessageType::Track:
        break;
    case ReturnMessageType::Report:
        body.put(message.orbit, 32);
        body.put(message.ack_mask, 16);
        body.put(message.busy_mask, 16);
        body.put(message.worst_buffer, 8);
        break;
    }
    uint8_t type = static_cast<uint8_t>(message.type);
    std::vector<uint8_t> out{type};
    auto symbols = body.symbols(return_body_symbols(type));
    out.insert(out.end(), symbols.begin(), symbols.end());
    out.push_back(crc6(out));
    return out;
}

namespace {

ReturnMessage decode_return_message(const std::vector<uint8_t>& symbols)
{
    ReturnMessage message;
    message.type = static_cast<ReturnMessageType>(symbols[0]);
    BitReader body(symbols, 1, symbols.size() - 2);
    switch (message.type) {
    case ReturnMessageType::Ack:
        message.orbit = static_cast<uint32_t>(body.get(32));
        message.status = static_cast<uint8_t>(body.get(4));
        break;
    case ReturnMessageType::Buffer:
        message.buffer_level = static_cast<uint8_t>(body.get(8));
        message.flags = static_cast<uint8_t>(body.get(4));
        break;
    case ReturnMessageType::ScReply:
        message.sequence = static_cast<uint8_t>(body.get(8));
        message.status = static_cast<uint8_t>(body.get(4));
        message.reserved = static_cast<uint8_t>(body.get(4));
        message.data = static_cast<uint32_t>(body.get(32));
        break;
    case ReturnMessageType::Track:
        break;
    case ReturnMessageType::Report:
        message.orbit = static_cast<uint32_t>(body.get(32));
        message.ack_mask = static_cast<uint16_t>(body.get(16));
        message.busy_mask = static_cast<uint16_t>(body.get(16));
        message.worst_buffer = static_cast<uint8_t>(body.get(8));
        break;
    }
    return message;
}

}  // namespace

void ReturnChannelParser::reset()
{
    mode_ = Mode::Idle;
    symbols_.clear();
    expected_ = 0;
    counters_ = {};
}

std::optional<ReturnMessage> ReturnChannelParser::push(uint8_t symbol, bool ok)
{
    symbol &= 0x3f;
    switch (mode_) {
    case Mode::Idle:
        if (!ok) {
            mode_ = Mode::Discard;
        } else if (symbol != 0) {
            int length = return_body_symbols(symbol);
            if (length < 0) {
                ++counters_.unknown_types;
                mode_ = Mode::Discard;
            } else {
                symbols_.assign(1, symbol);
                expected_ = length + 2;
                mode_ = Mode::Body;
            }
        }
        return std::nullopt;

    case Mode::Body:
        if (!ok) {
            ++counters_.dropped;
            mode_ = Mode::Discard;
            return std::nullopt;
        }
        symbols_.push_back(symbol);
        if (static_cast<int>(symbols_.size()) < expected_)
            return std::nullopt;
        if (crc6(symbols_.data(), symbols_.size() - 1) != symbols_.back()) {
            ++counters_.crc_errors;
            mode_ = Mode::Discard;
            return std::nullopt;
        }
        ++counters_.messages;
        mode_ = Mode::Idle;
        return decode_return_message(symbols_);

    case Mode::Discard:
        if (ok && symbol == 0)
            mode_ = Mode::Idle;
        return std::nullopt;
    }
    return std::nullopt;
}

void ReturnChannelSender::reset()
{
    queue_.clear();
    current_.clear();
    position_ = 0;
    held_ = false;
    ended_.reset();
}

void ReturnChannelSender::queue(const ReturnMessage& message) { queue_.push_back(message); }

uint8_t ReturnChannelSender::next_symbol(int room)
{
    held_ = false;
    ended_.reset();
    if (current_.empty() && !queue_.empty()) {
        std::vector<uint8_t> next = encode_return_message(queue_.front());
        next.push_back(0);
        if (static_cast<int>(next.size()) > room) {
            held_ = true;
            return 0;
        }
        current_ = std::move(next);
        current_type_ = queue_.front().type;
        queue_.pop_front();
        position_ = 0;
    }
    if (current_.empty())
        return 0;
    uint8_t value = current_[position_];

    // The CRC symbol comes just before the idle symbol
    if (position_ + 2 == current_.size())
        ended_ = current_type_;
    if (++position_ == current_.size())
        current_.clear();
    return value;
}

}  // namespace ttc
