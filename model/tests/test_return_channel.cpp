// Return and upstream channel tests
#include <random>

#include "check.hpp"
#include "reference.hpp"
#include "ttc/messages.hpp"

namespace {

struct Case {
    ttc::ReturnMessage message;
    std::vector<uint8_t> symbols;
};

// Fields in the order and widths of the message table
std::vector<std::pair<uint64_t, int>> fields(const ttc::ReturnMessage& message)
{
    switch (message.type) {
    case ttc::ReturnMessageType::Ack:
        return {{message.orbit, 32}, {message.status, 4}};
    case ttc::ReturnMessageType::Buffer:
        return {{message.buffer_level, 8}, {message.flags, 4}};
    case ttc::ReturnMessageType::ScReply:
        return {{message.sequence, 8}, {message.status, 4}, {message.reserved, 4}, {message.data, 32}};
    case ttc::ReturnMessageType::Track:
        return {};
    default:
        return {{message.orbit, 32}, {message.ack_mask, 16}, {message.busy_mask, 16}, {message.worst_buffer, 8}};
    }
}

std::vector<uint8_t> reference_symbols(const ttc::ReturnMessage& message)
{
    std::vector<uint8_t> symbols = {static_cast<uint8_t>(message.type)};
    for (uint8_t symbol : reference::pack6(fields(message)))
        symbols.push_back(symbol);
    return reference::with_crc6(symbols);
}

std::vector<Case> hand_messages()
{
    std::vector<Case> cases;
    for (const check::Line& line : check::read_cases("return_messages.txt")) {
        Case item;
        ttc::ReturnMessage& message = item.message;
        if (line[0] == "ack") {
            message.type = ttc::ReturnMessageType::Ack;
            message.orbit = static_cast<uint32_t>(check::hex(line[1]));
            message.status = static_cast<uint8_t>(check::hex(line[2]));
        } else if (line[0] == "buffer") {
            message.type = ttc::ReturnMessageType::Buffer;
            message.buffer_level = static_cast<uint8_t>(check::hex(line[1]));
            message.flags = static_cast<uint8_t>(check::hex(line[2]));
        } else if (line[0] == "sc_reply") {
            message.type = ttc::ReturnMessageType::ScReply;
            message.sequence = static_cast<uint8_t>(check::hex(line[1]));
            message.status = static_cast<uint8_t>(check::hex(line[2]));
            message.reserved = static_cast<uint8_t>(check::hex(line[3]));
            message.data = static_cast<uint32_t>(check::hex(line[4]));
        } else {
            message.type = ttc::ReturnMessageType::Report;
            message.orbit = static_cast<uint32_t>(check::hex(line[1]));
            message.ack_mask = static_cast<uint16_t>(check::hex(line[2]));
            message.busy_mask = static_cast<uint16_t>(check::hex(line[3]));
            message.worst_buffer = static_cast<uint8_t>(check::hex(line[4]));
        }
        item.symbols = check::hex_list(line, 1);
        cases.push_back(item);
    }
    return cases;
}

void same_message(const ttc::ReturnMessage& actual, const ttc::ReturnMessage& expected)
{
    CHECK_EQ(actual.type, expected.type);
    std::vector<std::pair<uint64_t, int>> got = fields(actual);
    std::vector<std::pair<uint64_t, int>> want = fields(expected);
    for (std::size_t i = 0; i < want.size(); i++)
        CHECK_EQ(got[i].first, want[i].first);
}

std::vector<ttc::ReturnMessage> parse(ttc::ReturnChannelParser& parser, const std::vector<uint8_t>& symbols,
                                      int errored = -1)
{
    std::vector<ttc::ReturnMessage> messages;
    for (std::size_t i = 0; i < symbols.size(); i++)
        if (auto message = parser.push(symbols[i], static_cast<int>(i) != errored))
            messages.push_back(*message);
    return messages;
}

std::vector<uint8_t> join(std::initializer_list<std::vector<uint8_t>> parts)
{
    std::vector<uint8_t> symbols;
    for (const auto& part : parts)
        symbols.insert(symbols.end(), part.begin(), part.end());
    return symbols;
}

void vectors()
{
    check::group("6-bit message symbols");
    for (const Case& item : hand_messages()) {
        check::where(check::format("type 0x%02x", static_cast<int>(item.message.type)));
        CHECK(reference_symbols(item.message) == item.symbols);
        CHECK(ttc::encode_return_message(item.message) == item.symbols);
    }

    // TRACK has no body and the CRC symbol 0x0C
    check::where("TRACK");
    ttc::ReturnMessage track;
    track.type = ttc::ReturnMessageType::Track;
    const std::vector<uint8_t> track_symbols = {0x04, 0x0c};
    CHECK(reference_symbols(track) == track_symbols);
    CHECK(ttc::encode_return_message(track) == track_symbols);
    ttc::ReturnChannelParser track_parser;
    std::vector<ttc::ReturnMessage> tracks = parse(track_parser, join({{0}, track_symbols, {0}}));
    if (CHECK_EQ(tracks.size(), 1))
        CHECK_EQ(tracks[0].type, ttc::ReturnMessageType::Track);

    for (int type = 0; type < 64; type++) {
        int expected = type == 1 ? 6 : type == 2 ? 2 : type == 3 ? 8 : type == 4 ? 0 : type == 0x10 ? 12 : -1;
        check::where(check::format("type 0x%02x", type));
        CHECK_EQ(ttc::return_body_symbols(static_cast<uint8_t>(type)), expected);
    }
}

void random_encoding()
{
    check::group("6-bit encoding of random fields");
    std::mt19937 random(71);
    const ttc::ReturnMessageType types[] = {ttc::ReturnMessageType::Ack, ttc::ReturnMessageType::Buffer,
                                            ttc::ReturnMessageType::ScReply, ttc::ReturnMessageType::Report};
    for (int i = 0; i < 400; i++) {
        ttc::ReturnMessage message;
        message.type = types[i % 4];
        if (message.type == ttc::ReturnMessageType::Ack || message.type == ttc::ReturnMessageType::Report)
            message.orbit = random();
        if (message.type == ttc::ReturnMessageType::Ack || message.type == ttc::ReturnMessageType::ScReply)
            message.status = random() & 0xf;
        if (message.type == ttc::ReturnMessageType::Buffer) {
            message.buffer_level = random() & 0xff;
            message.flags = random() & 0xf;
        }
        if (message.type == ttc::ReturnMessageType::ScReply) {
            message.sequence = random() & 0xff;
            message.data = random();
        }
        if (message.type == ttc::ReturnMessageType::Report) {
            message.ack_mask = random() & 0xffff;
            message.busy_mask = random() & 0xffff;
            message.worst_buffer = random() & 0xff;
        }
        check::where(check::format("message %d", i));
        std::vector<uint8_t> symbols = reference_symbols(message);
        if (!CHECK(ttc::encode_return_message(message) == symbols))
            break;

        ttc::ReturnChannelParser parser;
        std::vector<ttc::ReturnMessage> messages = parse(parser, join({{0}, symbols, {0}}));
        if (CHECK_EQ(messages.size(), 1))
            same_message(messages[0], message);
    }
}

void parser()
{
    check::group("6-bit parser with idle separation");
    std::vector<Case> cases = hand_messages();
    std::vector<uint8_t> stream = {0};
    for (const Case& item : cases) {
        stream.insert(stream.end(), item.symbols.begin(), item.symbols.end());
        stream.push_back(0);
        stream.push_back(0);
    }
    ttc::ReturnChannelParser channel;
    std::vector<ttc::ReturnMessage> messages = parse(channel, stream);
    if (CHECK_EQ(messages.size(), cases.size()))
        for (std::size_t i = 0; i < cases.size(); i++) {
            check::where(check::format("message %zu", i));
            same_message(messages[i], cases[i].message);
        }
    check::where("");
    CHECK_EQ(channel.counters().messages, cases.size());
}

void drops()
{
    check::group("6-bit parser drops until an idle symbol");
    std::vector<Case> cases = hand_messages();
    const Case& ack = cases[0];
    const Case& buffer = cases[2];
    std::vector<uint8_t> bad = ack.symbols;
    bad.back() ^= 0x01;

    ttc::ReturnChannelParser channel;
    check::where("bad CRC");
    std::vector<ttc::ReturnMessage> messages = parse(channel, join({bad, {0}, buffer.symbols, {0}}));
    if (CHECK_EQ(messages.size(), 1))
        same_message(messages[0], buffer.message);
    CHECK_EQ(channel.counters().crc_errors, 1);

    // With no idle symbol after the bad message the next one is lost
    check::where("bad CRC, no idle");
    messages = parse(channel, join({bad, ack.symbols, {0}, buffer.symbols, {0}}));
    if (CHECK_EQ(messages.size(), 1))
        same_message(messages[0], buffer.message);

    check::where("unknown type");
    channel.reset();
    messages = parse(channel, join({{0x05, 0x11, 0x22, 0x33}, {0}, buffer.symbols, {0}}));
    if (CHECK_EQ(messages.size(), 1))
        same_message(messages[0], buffer.message);
    CHECK_EQ(channel.counters().unknown_types, 1);

    // Drop on an errored symbol
    for (int errored = 0; errored < static_cast<int>(ack.symbols.size()); errored++) {
        check::where(check::format("errored symbol %d", errored));
        channel.reset();
        messages = parse(channel, join({ack.symbols, {0}, buffer.symbols, {0}}), errored);
        if (CHECK_EQ(messages.size(), 1))
            same_message(messages[0], buffer.message);
    }
}

void sender()
{
    check::group("6-bit sender");
    std::vector<Case> cases = hand_messages();
    ttc::ReturnChannelSender channel;
    CHECK(channel.idle());
    CHECK_EQ(channel.next_symbol(), 0);
    channel.queue(cases[0].message);
    channel.queue(cases[3].message);
    CHECK(!channel.idle());

    std::vector<uint8_t> expected = join({cases[0].symbols, {0}, cases[3].symbols, {0}, {0, 0, 0}});
    for (std::size_t i = 0; i < expected.size(); i++) {
        check::where(check::format("symbol %zu", i));
        CHECK_EQ(channel.next_symbol(), expected[i]);
    }
    check::where("");
    CHECK(channel.idle());
}

}  // namespace

int main(int argc, char** argv)
{
    check::set_cases(argc, argv);
    vectors();
    random_encoding();
    parser();
    drops();
    sender();
    return check::finish();
}
