// Tracking gap tests
#include <map>
#include <random>

#include "check.hpp"
#include "reference.hpp"
#include "ttc/card.hpp"
#include "ttc/frontend.hpp"

namespace {

constexpr int kPeriod = 128;
constexpr int kGap = 40;
constexpr int kIgnored = 38;
constexpr int kSpacing = 126;
constexpr uint8_t kTrackType = 0x04;
constexpr uint8_t kTrackCrc = 0x0c;
constexpr int kOrbitLength = 544;

// A return frame as the front-end sent it, decoded with the reference
struct Sent {
    ttc::ReturnFrameSent model;
    int busy = 0;
    int strobe = 0;
    uint8_t symbol = 0;
    int gap = 0;            // from the decoded symbols
    bool track_type = false;
    bool track_crc = false;
};

// Decodes a return stream and marks TRACKs and their gaps from the symbols alone
class Decoder {
public:
    void push(const ttc::ReturnFrameSent& model)
    {
        Sent frame;
        frame.model = model;
        CHECK_EQ(reference::syndrome12(model.frame), 0);
        uint8_t payload = static_cast<uint8_t>(descrambler_.word(model.frame >> 4, 8));
        frame.busy = payload >> 7 & 1;
        frame.strobe = payload >> 6 & 1;
        frame.symbol = payload & 0x3f;

        // Follow the message boundaries
        if (gap_left_ > 0) {
            frame.gap = kGap - --gap_left_;
        } else if (left_ > 0) {
            if (--left_ == 0 && type_ == kTrackType) {
                frame.track_crc = true;
                gap_left_ = kGap;
            }
            if (left_ == 0 && type_ != kTrackType)
                idle_due_ = true;
        } else if (idle_due_) {
            CHECK_EQ(frame.symbol, 0);
            idle_due_ = false;
        } else if (frame.symbol != 0) {
            type_ = frame.symbol;
            int body = type_ == 1 ? 6 : type_ == 2 ? 2 : type_ == 3 ? 8 : type_ == kTrackType ? 0 : -1;
            CHECK(body >= 0);
            left_ = body + 1;
            frame.track_type = type_ == kTrackType;
        }
        frames.push_back(frame);
    }

    std::vector<int> track_starts() const
    {
        std::vector<int> starts;
        for (std::size_t i = 0; i < frames.size(); i++)
            if (frames[i].track_type)
                starts.push_back(static_cast<int>(i));
        return starts;
    }

    std::vector<Sent> frames;

private:
    reference::Descrambler descrambler_;
    int left_ = 0;
    int gap_left_ = 0;
    uint8_t type_ = 0;
    bool idle_due_ = false;
};

// Every TRACK is its two symbols and its gap frames carry idle symbols, as
// the model says of its own frames
void check_tracks(const Decoder& decoder)
{
    for (std::size_t i = 0; i < decoder.frames.size(); i++) {
        const Sent& frame = decoder.frames[i];
        check::where(check::format("frame %zu", i));
        if (frame.track_type)
            CHECK_EQ(frame.symbol, kTrackType);
        if (frame.track_crc)
            CHECK_EQ(frame.symbol, kTrackCrc);
        if (frame.gap > 0)
            CHECK_EQ(frame.symbol, 0);
        CHECK_EQ(frame.model.track_type, frame.track_type);
        CHECK_EQ(frame.model.track_crc, frame.track_crc);
        CHECK_EQ(frame.model.gap, frame.gap);
    }
    check::where("");
}

void period()
{
    check::group("TRACK every 128 frames from the start of the last one");
    ttc::FrontEndModel front_end;
    Decoder decoder;
    for (int i = 0; i < 1200; i++)
        decoder.push(front_end.send_return_frame());
    check_tracks(decoder);

    std::vector<int> expected;
    for (int start = kPeriod; start < 1200; start += kPeriod)
        expected.push_back(start);
    std::vector<int> starts = decoder.track_starts();
    CHECK(starts == expected);
    CHECK_EQ(front_end.counters().tracks, expected.size());

    // A front-end reset restarts the count
    check::where("after a reset");
    ttc::FrontEndModel later;
    Decoder again;
    for (int i = 0; i < 300; i++) {
        if (i == 200)
            later.reset();
        again.push(later.send_return_frame());
    }
    starts = again.track_starts();
    CHECK((starts == std::vector<int>{128}));
    for (int i = 0; i < 100; i++)
        again.push(later.send_return_frame());
    starts = again.track_starts();
    CHECK((starts == std::vector<int>{128, 328}));
}

ttc::ReturnMessage reply(uint8_t sequence)
{
    ttc::ReturnMessage message;
    message.type = ttc::ReturnMessageType::ScReply;
    message.sequence = sequence;
    message.data = 0x12345678u + sequence;
    return message;
}

void behind_and_ahead()
{
    check::group("TRACK waits for a message in progress and goes ahead of queued ones");
    ttc::FrontEndModel front_end;
    Decoder decoder;
    for (int i = 0; i < 600; i++) {
        // A reply from frame 120 to 129 and its idle symbol, then one queued behind it
        if (i == 120)
            front_end.queue_return_message(reply(1));
        if (i == 125)
            front_end.queue_return_message(reply(2));
        decoder.push(front_end.send_return_frame());
    }
    check_tracks(decoder);

    std::vector<int> starts = decoder.track_starts();
    CHECK((starts == std::vector<int>{131, 259, 387, 515}));
    CHECK_EQ(decoder.frames[120].symbol, 0x03);
    CHECK_EQ(decoder.frames[130].symbol, 0);

    // The queued reply starts in the first frame after the gap
    check::group("a message starts in the first frame after a gap");
    CHECK_EQ(decoder.frames[132 + kGap].gap, kGap);
    CHECK_EQ(decoder.frames[133 + kGap].gap, 0);
    CHECK_EQ(decoder.frames[133 + kGap].symbol, 0x03);
    std::vector<uint8_t> symbols;
    for (int i = 133 + kGap; i < 143 + kGap; i++)
        symbols.push_back(decoder.frames[static_cast<std::size_t>(i)].symbol);
    CHECK(symbols == ttc::encode_return_message(reply(2)));
}

void gap()
{
    check::group("gap of 40 frames with idle symbols while messages wait");
    ttc::FrontEndModel front_end;
    Decoder decoder;
    int waiting = 0;
    for (int i = 0; i < 2000; i++) {
        // Keep the queue full, so that only the gaps are idle for long
        if (i % 11 == 0)
            front_end.queue_return_message(reply(static_cast<uint8_t>(i)));
        decoder.push(front_end.send_return_frame());
    }
    check_tracks(decoder);

    std::vector<int> starts = decoder.track_starts();
    CHECK(starts.size() >= 12);
    for (int start : starts) {
        check::where(check::format("TRACK at %d", start));
        if (start + 2 + kGap >= static_cast<int>(decoder.frames.size()))
            break;
        CHECK_EQ(decoder.frames[static_cast<std::size_t>(start + 1)].symbol, kTrackCrc);
        for (int k = 1; k <= kGap; k++) {
            const Sent& frame = decoder.frames[static_cast<std::size_t>(start + 1 + k)];
            CHECK_EQ(frame.model.gap, k);
            CHECK_EQ(frame.symbol, 0);
        }
        const Sent& after = decoder.frames[static_cast<std::size_t>(start + 2 + kGap)];
        CHECK_EQ(after.model.gap, 0);
        waiting += after.symbol != 0;
    }
    check::where("");
    CHECK(waiting > 6);
}

// Downlink frames that make a front-end acknowledge every orbit
class Downlink {
public:
    explicit Downlink(uint32_t first_orbit) : orbit_(first_orbit) {}

    void push(ttc::FrontEndModel& front_end)
    {
        if (bunch_ == 0)
            symbols_ = reference::symbols2(reference::timing_bytes(orbit_, 1, 4, 1));
        uint8_t symbol = bunch_ < static_cast<int>(symbols_.size()) ? symbols_[static_cast<std::size_t>(bunch_)] : 0;
        uint8_t payload = static_cast<uint8_t>((bunch_ == 0) << 7 | symbol);
        uint16_t frame = reference::frame12(static_cast<uint8_t>(scrambler_.word(payload, 8)));
        for (int bit = 11; bit >= 0; bit--)
            front_end.push_downlink_bit(frame >> bit & 1);
        if (++bunch_ == kOrbitLength) {
            bunch_ = 0;
            ++orbit_;
        }
    }

private:
    reference::Scrambler scrambler_;
    std::vector<uint8_t> symbols_;
    uint32_t orbit_;
    int bunch_ = 0;
};

void strobe()
{
    check::group("acknowledge strobe held out of the gap");
    int in_gap = 0;
    int on_track = 0;
    int last_gap_frame = 0;
    for (int delay = 0; delay < kPeriod + 8; delay++) {
        ttc::FrontEndConfig config;
        config.orbit_length = kOrbitLength;
        config.ack_delay_bx = delay;
        ttc::FrontEndModel front_end(config);
        Downlink downlink(700);
        Decoder decoder;
        std::vector<int> due;
        for (int i = 0; i < 4 * kOrbitLength; i++) {
            downlink.push(front_end);
            uint64_t acks = front_end.counters().acks;
            decoder.push(front_end.send_return_frame());
            if (front_end.counters().acks != acks)
                due.push_back(i);
        }
        check::where(check::format("delay %d", delay));
        if (!CHECK(due.size() >= 2))
            break;

        std::vector<int> strobes;
        for (std::size_t i = 0; i < decoder.frames.size(); i++) {
            if (!decoder.frames[i].strobe)
                continue;
            strobes.push_back(static_cast<int>(i));
            CHECK_EQ(decoder.frames[i].gap, 0);
        }
        if (!CHECK_EQ(strobes.size(), due.size()))
            continue;

        // The strobe and the ACK both wait for the first frame after the gap
        for (std::size_t n = 0; n < due.size(); n++) {
            const Sent& at = decoder.frames[static_cast<std::size_t>(due[n])];
            int wanted = at.gap == 0 ? due[n] : due[n] + kGap - at.gap + 1;
            in_gap += at.gap != 0;
            last_gap_frame += at.gap == kGap;
            on_track += at.track_type || at.track_crc;
            CHECK_EQ(strobes[n], wanted);
            if (at.gap != 0)
                CHECK_EQ(decoder.frames[static_cast<std::size_t>(wanted)].symbol, 0x01);
        }
    }
    check::where("");
    CHECK(in_gap > 20);
    CHECK(last_gap_frame > 0);
    CHECK(on_track > 0);
}

void busy()
{
    check::group("busy set after power-on, frozen in the gap, changed from the first frame after it");
    ttc::FrontEndModel front_end;
    Decoder decoder;
    std::mt19937 random(17);
    std::vector<int> set;
    bool level = false;
    for (int i = 0; i < 3000; i++) {
        if (random() % 3 == 0)
            level = !level;
        front_end.set_busy(level);
        set.push_back(level);
        decoder.push(front_end.send_return_frame());
    }
    check_tracks(decoder);

    int crc = -1;
    int held = 0;
    int released = 0;
    for (std::size_t i = 0; i < decoder.frames.size(); i++) {
        const Sent& frame = decoder.frames[i];
        check::where(check::format("frame %zu", i));
        if (frame.track_crc)
            crc = static_cast<int>(i);
        int wanted = i < kGap ? 1 : frame.gap > 0 ? set[static_cast<std::size_t>(crc)] : set[i];
        if (!CHECK_EQ(frame.busy, wanted))
            break;
        held += frame.gap > 0 && set[i] != wanted;
        released += frame.gap == 0 && i > 0 && decoder.frames[i - 1].gap == kGap && frame.busy != decoder.frames[i - 1].busy;
    }
    check::where("");
    CHECK(held > 50);
    CHECK(released > 2);
}

// Card side, from frames written frame by frame with the reference
class Line {
public:
    uint16_t frame(int busy, int strobe, uint8_t symbol)
    {
        uint8_t payload = static_cast<uint8_t>(busy << 7 | strobe << 6 | symbol);
        return reference::frame12(static_cast<uint8_t>(scrambler_.word(payload, 8)));
    }

private:
    reference::Scrambler scrambler_;
};

// Check bits C[1] and C[2] flipped give syndrome 0x6, which is uncorrectable,
// and leave the payload as it was
constexpr uint16_t kUncorrectable = 0x006;
// S[0] flipped is corrected
constexpr uint16_t kCorrectable = 0x010;

struct CardRun {
    std::vector<ttc::ReturnLinkFrame> frames;
    ttc::ReturnLinkCounters counters;
    ttc::SyncState state = ttc::SyncState::Hunt;
};

// Idle frames with TRACKs at the given frames and errors added by frame
struct CardStream {
    std::vector<int> tracks;
    int gap_busy = 0;                  // busy bit sent in the gap frames, 0 elsewhere
    std::map<int, uint16_t> errors;
    std::map<int, uint8_t> symbols;    // symbols sent outside the TRACKs, idle elsewhere
    bool presync = false;              // start in PRESYNC at the right offset
};

CardRun run_card(const CardStream& stream, int frames)
{
    Line line;
    ttc::ReturnLinkReceiver card;
    if (stream.presync)
        card.enter_presync(0);
    CardRun run;
    for (int i = 0; i < frames; i++) {
        int busy = 0;
        uint8_t symbol = 0;
        for (int start : stream.tracks) {
            int k = i - start;
            if (k == 0)
                symbol = kTrackType;
            if (k == 1)
                symbol = kTrackCrc;
            if (k >= 2 && k < 2 + kGap)
                busy = stream.gap_busy;
        }
        auto given = stream.symbols.find(i);
        if (given != stream.symbols.end())
            symbol = given->second;
        auto error = stream.errors.find(i);
        uint16_t sent = line.frame(busy, 0, symbol);
        if (error != stream.errors.end())
            sent ^= error->second;
        std::size_t before = run.frames.size();
        card.push_frame(sent, run.frames);
        CHECK_EQ(run.frames.size(), before + 1);
    }
    run.counters = card.counters();
    run.state = card.state();
    return run;
}

// The same error on frames first to last of the TRACK at frame start
std::map<int, uint16_t> errors(int start, uint16_t error, int first, int last)
{
    std::map<int, uint16_t> added;
    for (int k = first; k <= last; k++)
        added[start + k] = error;
    return added;
}

// A stream from power-on reaches SYNC after frame 15
constexpr int kTrackAt = 60;
constexpr int kFrames = 120;
constexpr int kInSync = kFrames - 16;

void card_ignores()
{
    check::group("card ignores 38 gap frames, busy held, corrupted ones not counted");
    CardStream stream;
    stream.tracks = {kTrackAt};
    stream.gap_busy = 1;
    stream.errors = errors(kTrackAt, kUncorrectable, 2, 1 + kIgnored);
    CardRun run = run_card(stream, kFrames);
    CHECK_EQ(run.state, ttc::SyncState::Sync);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.ignored, kIgnored);
    CHECK_EQ(run.counters.sync_losses, 0);
    CHECK_EQ(run.counters.uncorrectable, 0);

    // The CRC frame's busy holds, and the two last gap frames are read: the
    // first is suspect after the last ignored one, the second busy as sent
    for (int k = 0; k < 2 + kGap + 2; k++) {
        const ttc::ReturnLinkFrame& frame = run.frames[static_cast<std::size_t>(kTrackAt + k)];
        check::where(check::format("TRACK frame %d", k));
        bool ignored = k >= 2 && k < 2 + kIgnored;
        CHECK_EQ(frame.ignored, ignored);
        CHECK_EQ(frame.track, k == 1);
        if (ignored) {
            CHECK_EQ(frame.busy, 0);
            CHECK_EQ(frame.symbol, 0);
        }
    }
    check::where("");
    const ttc::ReturnLinkFrame& first_read = run.frames[static_cast<std::size_t>(kTrackAt + 2 + kIgnored)];
    const ttc::ReturnLinkFrame& second_read = run.frames[static_cast<std::size_t>(kTrackAt + 3 + kIgnored)];
    CHECK_EQ(first_read.report.status, ttc::FrameStatus::Suspect);
    CHECK_EQ(first_read.busy, 1);
    CHECK_EQ(second_read.report.status, ttc::FrameStatus::Good);
    CHECK_EQ(second_read.busy, 1);
    CHECK_EQ(run.counters.suspect, 1);
    CHECK_EQ(run.counters.busy, 1);
    CHECK_EQ(run.counters.frames, kInSync - kIgnored - 1);

    check::group("card counts corrupted frames 39 and 40 of a gap");
    stream.gap_busy = 0;
    stream.errors = errors(kTrackAt, kCorrectable, 2, 1 + kGap);
    run = run_card(stream, kFrames);
    CHECK_EQ(run.counters.corrected, 2);
    CHECK_EQ(run.counters.frames, kInSync - kIgnored);
    stream.errors = errors(kTrackAt, kUncorrectable, 2 + kIgnored, 1 + kGap);
    run = run_card(stream, kFrames);
    CHECK_EQ(run.counters.uncorrectable, 2);
    CHECK_EQ(run.counters.suspect, 1);
    CHECK_EQ(run.counters.sync_losses, 0);

    // The loss rule skips ignored frames and counts on after them
    check::group("loss rule skips the ignored frames");
    stream.errors = errors(kTrackAt, kUncorrectable, 2 + kIgnored - 3, 2 + kGap);
    run = run_card(stream, kFrames);
    CHECK_EQ(run.counters.uncorrectable, 3);
    CHECK_EQ(run.counters.sync_losses, 0);
    stream.errors = errors(kTrackAt, kUncorrectable, 2 + kIgnored, 3 + kGap);
    run = run_card(stream, kFrames);
    CHECK_EQ(run.counters.sync_losses, 1);

    // A line held low in a gap is lost only after the ignored frames still due
    check::group("line held low in a gap is lost after the ignored frames still due");
    for (int low_from = 0; low_from < 2 + kGap + 2; low_from++) {
        check::where(check::format("low from TRACK frame %d", low_from));
        Line line;
        ttc::ReturnLinkReceiver card;
        std::vector<ttc::ReturnLinkFrame> frames;
        int due = -1;
        for (int i = 0; i < kFrames; i++) {
            int k = i - kTrackAt;
            uint8_t symbol = k == 0 ? kTrackType : k == 1 ? kTrackCrc : 0;
            if (k == low_from)
                due = card.frames_to_ignore();
            card.push_frame(k >= low_from ? 0 : line.frame(0, 0, symbol), frames);
        }
        int lost = -1;
        for (int i = 0; i < kFrames && lost < 0; i++)
            if (frames[static_cast<std::size_t>(i)].report.next_state != ttc::SyncState::Sync &&
                frames[static_cast<std::size_t>(i)].in_sync)
                lost = i - kTrackAt;
        int wanted = low_from >= 2 && low_from < 2 + kIgnored ? 2 + kIgnored - low_from : 0;
        CHECK_EQ(due, wanted);
        CHECK_EQ(lost, low_from + wanted + 3);
        CHECK(frames[static_cast<std::size_t>(kTrackAt + low_from + wanted)].busy);
        if (wanted > 0)
            CHECK(!frames[static_cast<std::size_t>(kTrackAt + low_from + wanted - 1)].busy);
    }
    check::where("");
}

void card_recognises()
{
    check::group("card recognises TRACK only in SYNC from two used frames");
    struct Case {
        const char* name;
        int errored;   // frame from the TRACK type frame on
    };
    const Case cases[] = {
        {"type frame uncorrectable", 0},
        {"type frame suspect", -1},
        {"CRC frame uncorrectable", 1},
    };
    for (const Case& item : cases) {
        check::where(item.name);
        CardStream stream;
        stream.tracks = {kTrackAt};
        stream.errors[kTrackAt + item.errored] = kUncorrectable;
        stream.errors[kTrackAt + 5] = kUncorrectable;
        CardRun run = run_card(stream, kFrames);
        CHECK_EQ(run.counters.tracks, 0);
        CHECK_EQ(run.counters.ignored, 0);
        CHECK_EQ(run.counters.uncorrectable, 2);
        CHECK(run.frames[kTrackAt + 5].busy);
        CHECK(!run.frames[kTrackAt + 5].ignored);
    }

    // A TRACK judged before SYNC is not one
    check::where("PRESYNC");
    CardStream stream;
    stream.tracks = {4, kTrackAt};
    stream.presync = true;
    CardRun run = run_card(stream, kFrames);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK(!run.frames[8].ignored);
    CHECK(run.frames[kTrackAt + 4].ignored);
    CHECK_EQ(run.counters.ignored, kIgnored);
}

// Return message symbols, type first and CRC last
std::vector<uint8_t> message(uint8_t type, const std::vector<std::pair<uint64_t, int>>& fields)
{
    std::vector<uint8_t> symbols = {type};
    for (uint8_t symbol : reference::pack6(fields))
        symbols.push_back(symbol);
    return reference::with_crc6(symbols);
}

std::vector<uint8_t> ack_1072(int status) { return message(0x01, {{1072, 32}, {static_cast<uint64_t>(status), 4}}); }

void misframed_track()
{
    check::group("misframed TRACK in an ACK body is dropped, the next real one is not");
    std::vector<uint8_t> ack = ack_1072(0);
    CHECK((std::vector<uint8_t>(ack.begin() + 4, ack.begin() + 6) == std::vector<uint8_t>{kTrackType, kTrackCrc}));

    // The ACK starts 40 frames after a TRACK and loses its type frame
    constexpr int kFirst = 20;
    constexpr int kAck = 60;
    constexpr int kFalse = kAck + 4;
    CardStream stream;
    stream.tracks = {kFirst, kFirst + kPeriod};
    for (std::size_t k = 0; k < ack.size(); k++)
        stream.symbols[kAck + static_cast<int>(k)] = ack[k];
    stream.errors[kAck] = kUncorrectable;

    // Stop at the misframed CRC frame to see its drop alone
    CardRun run = run_card(stream, kFalse + 2);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.message_drops, 1);
    CHECK(!run.frames[kFalse + 1].track);
    CHECK(!run.frames[kFalse + 1].message.has_value());

    // Nothing after it is ignored until the real TRACK's gap
    run = run_card(stream, kFirst + kPeriod + 2 + kGap + 10);
    CHECK_EQ(run.state, ttc::SyncState::Sync);
    CHECK_EQ(run.counters.tracks, 2);
    CHECK_EQ(run.counters.ignored, 2 * kIgnored);
    CHECK_EQ(run.counters.sync_losses, 0);
    for (int i = kFalse + 2; i < kFirst + kPeriod + 2; i++) {
        check::where(check::format("frame %d", i));
        CHECK(!run.frames[static_cast<std::size_t>(i)].ignored);
    }
    check::where("");
    CHECK(run.frames[kFirst + kPeriod + 1].track);
    CHECK(run.frames[kFirst + kPeriod + 2].ignored);

    // After the drop the parser waits for an idle symbol, so the status symbol
    // starts no message and the BUFFER after the ACK arrives
    check::group("parser waits for an idle symbol after a dropped TRACK");
    ack = ack_1072(1);
    std::vector<uint8_t> buffer = message(0x02, {{0x5a, 8}, {0x3, 4}});
    stream.symbols.clear();
    for (std::size_t k = 0; k < ack.size(); k++)
        stream.symbols[kAck + static_cast<int>(k)] = ack[k];
    int after = kAck + static_cast<int>(ack.size()) + 1;
    for (std::size_t k = 0; k < buffer.size(); k++)
        stream.symbols[after + static_cast<int>(k)] = buffer[k];
    run = run_card(stream, kFirst + kPeriod);
    CHECK_EQ(run.frames[kAck + 6].symbol, 0x01);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.message_drops, 1);
    const auto& received = run.frames[static_cast<std::size_t>(after + 3)].message;
    if (CHECK(received.has_value()) && CHECK_EQ(received->type, ttc::ReturnMessageType::Buffer))
        CHECK_EQ(received->buffer_level, 0x5a);
}

void spacing()
{
    check::group("TRACKs 128 frames apart are all recognised");
    CardStream stream;
    stream.tracks = {20, 20 + kPeriod, 20 + 2 * kPeriod};
    CardRun run = run_card(stream, 20 + 3 * kPeriod);
    CHECK_EQ(run.counters.tracks, 3);
    CHECK_EQ(run.counters.ignored, 3 * kIgnored);
    CHECK_EQ(run.counters.message_drops, 0);
    for (int start : stream.tracks)
        CHECK(run.frames[static_cast<std::size_t>(start + 1)].track);

    // Count from CRC frame to CRC frame, so 126 frames on is the nearest that counts
    check::group("a TRACK whose CRC frame comes 126 frames after the last one is recognised");
    stream.tracks = {20, 20 + kSpacing};
    run = run_card(stream, 20 + 2 * kPeriod);
    CHECK_EQ(run.counters.tracks, 2);
    CHECK_EQ(run.counters.ignored, 2 * kIgnored);
    CHECK_EQ(run.counters.message_drops, 0);
    CHECK(run.frames[21 + kSpacing].track);
    CHECK(run.frames[22 + kSpacing].ignored);

    check::group("a TRACK whose CRC frame comes 125 frames after the last one is dropped");
    stream.tracks = {20, 20 + kSpacing - 1};
    run = run_card(stream, 20 + 2 * kPeriod);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.ignored, kIgnored);
    CHECK_EQ(run.counters.message_drops, 1);
    CHECK(!run.frames[20 + kSpacing].track);
    CHECK(!run.frames[21 + kSpacing].ignored);

    // A card reset forgets the last TRACK
    check::group("the first TRACK after a card reset has no spacing");
    Line line;
    ttc::ReturnLinkReceiver card;
    std::vector<ttc::ReturnLinkFrame> frames;
    for (int i = 0; i < 150; i++) {
        if (i == 70)
            card.reset();
        uint8_t symbol = i == 20 || i == 110 ? kTrackType : i == 21 || i == 111 ? kTrackCrc : 0;
        card.push_frame(line.frame(0, 0, symbol), frames);
    }
    CHECK_EQ(frames.size(), 150u);
    CHECK(frames[21].track);
    CHECK(frames[111].track);
    CHECK(frames[112].ignored);
    CHECK_EQ(card.counters().tracks, 1);

    // Behind full message queues every TRACK sent is still recognised
    check::group("every TRACK of a busy front-end is recognised");
    ttc::FrontEndModel front_end;
    ttc::ReturnLinkReceiver receiver;
    std::vector<ttc::ReturnLinkFrame> judged;
    uint64_t sent = 0;
    int received = 0;
    for (int i = 0; i < 4000; i++) {
        if (i % 9 == 0)
            front_end.queue_return_message(reply(static_cast<uint8_t>(i)));
        ttc::ReturnFrameSent frame = front_end.send_return_frame();
        sent += frame.track_crc;
        receiver.push_frame(frame.frame, judged);
    }
    for (const auto& frame : judged)
        received += frame.message && frame.message->type == ttc::ReturnMessageType::ScReply;
    CHECK(sent > 25);
    CHECK_EQ(receiver.counters().tracks, sent);
    CHECK_EQ(receiver.counters().message_drops, 0);
    CHECK_EQ(receiver.counters().sync_losses, 0);
    CHECK(received > 200);
}

// Payload fields of a frame sent with no error
struct Fields {
    int busy = 0;
    int strobe = 0;
    uint8_t symbol = 0;
};

void reset_idle()
{
    check::group("40 idle frames with busy set after a front-end reset");
    int cut_tracks = 0;
    int in_gaps = 0;
    int cut_messages = 0;
    for (int offset = -12; offset < kGap + 8; offset++) {
        check::where(check::format("reset before frame %d, first TRACK at %d", kPeriod + 1 + offset, kPeriod));
        ttc::FrontEndModel front_end;
        reference::Descrambler descrambler;
        auto fields = [&descrambler](const ttc::ReturnFrameSent& sent) {
            uint8_t payload = static_cast<uint8_t>(descrambler.word(sent.frame >> 4, 8));
            return Fields{payload >> 7 & 1, payload >> 6 & 1, static_cast<uint8_t>(payload & 0x3f)};
        };

        // Frames before the reset, with a reply in progress at the earliest offsets
        int reset_at = kPeriod + 1 + offset;
        ttc::ReturnFrameSent last;
        for (int i = 0; i < reset_at; i++) {
            if (i == reset_at - 5 && offset < -8)
                front_end.queue_return_message(reply(1));
            last = front_end.send_return_frame();
            Fields frame = fields(last);
            if (i == reset_at - 1)
                cut_messages += frame.symbol != 0 && !last.track_type && last.gap == 0;
        }
        cut_tracks += last.track_type;
        in_gaps += last.gap > 0 && last.gap < kGap;
        front_end.reset();
        front_end.queue_return_message(reply(2));
        front_end.queue_return_message(reply(3));

        bool idle = true;
        for (int k = 1; k <= kGap; k++) {
            ttc::ReturnFrameSent sent = front_end.send_return_frame();
            Fields frame = fields(sent);
            idle = idle && frame.busy == 1 && frame.strobe == 0 && frame.symbol == 0 && sent.after_reset == k &&
                   !sent.track_type && sent.gap == 0;
        }
        CHECK(idle);

        // The first reply follows at once, and no TRACK until 128 frames after the reset
        ttc::ReturnFrameSent next = front_end.send_return_frame();
        Fields first = fields(next);
        CHECK_EQ(first.symbol, 0x03);
        CHECK_EQ(first.busy, 0);
        CHECK_EQ(next.after_reset, 0);
        int track = -1;
        for (int i = kGap + 1; i < kPeriod + 20 && track < 0; i++)
            if (front_end.send_return_frame().track_type)
                track = i;
        CHECK(track >= kPeriod && track < kPeriod + 12);
    }
    check::where("");
    CHECK_EQ(cut_tracks, 1);
    CHECK_EQ(in_gaps, kGap - 1);
    CHECK(cut_messages >= 2);

    check::group("a front-end reset in a gap loses no message at the card");
    for (int gap_frame = 0; gap_frame <= kGap; gap_frame++) {
        // Gap frame 0 stands for the CRC frame, so that reset cuts the TRACK
        check::where(check::format("reset before gap frame %d", gap_frame));
        ttc::FrontEndModel front_end;
        ttc::ReturnLinkReceiver card;
        std::vector<ttc::ReturnLinkFrame> judged;
        std::vector<ttc::ReturnFrameSent> sent;
        int crc = -1;
        int reset_at = -1;
        for (int i = 0; i < 700; i++) {
            // Reset where the gap frame is due, then queue replies at once
            if (crc >= 0 && reset_at < 0 && i == crc + gap_frame) {
                reset_at = i;
                front_end.reset();
                for (int n = 0; n < 6; n++)
                    front_end.queue_return_message(reply(static_cast<uint8_t>(10 + n)));
            }
            sent.push_back(front_end.send_return_frame());
            if (sent.back().track_type && crc < 0)
                crc = i + 1;
            card.push_frame(sent.back().frame, judged);
        }
        if (!CHECK(reset_at > 0) || !CHECK_EQ(judged.size(), sent.size()))
            continue;

        std::vector<uint8_t> sequences;
        for (const auto& frame : judged)
            if (frame.message && frame.message->type == ttc::ReturnMessageType::ScReply)
                sequences.push_back(frame.message->sequence);
        CHECK((sequences == std::vector<uint8_t>{10, 11, 12, 13, 14, 15}));
        CHECK_EQ(card.counters().message_drops, gap_frame == 0 ? 1u : 0u);
        CHECK_EQ(card.counters().sync_losses, 0);
        CHECK_EQ(card.counters().tracks, gap_frame == 0 ? 4u : 5u);

        // The card reads the busy of the idle run once it stops ignoring
        int read_busy = 0;
        int from = gap_frame == 0 ? reset_at : std::max(reset_at, crc + kIgnored + 1);
        for (int i = from; i < reset_at + kGap; i++)
            read_busy += judged[static_cast<std::size_t>(i)].busy && !judged[static_cast<std::size_t>(i)].ignored;
        CHECK_EQ(read_busy, reset_at + kGap - from);
        CHECK(!judged[static_cast<std::size_t>(reset_at + kGap)].busy);
    }
    check::where("");
}

}  // namespace

int main(int argc, char** argv)
{
    check::set_cases(argc, argv);
    period();
    behind_and_ahead();
    gap();
    strobe();
    busy();
    card_ignores();
    card_recognises();
    misframed_track();
    spacing();
    reset_idle();
    return check::finish();
}
