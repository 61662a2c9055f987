// Tracking gap tests
#include <map>
#include <random>

#include "check.hpp"
#include "reference.hpp"
#include "ttc/card.hpp"
#include "ttc/frontend.hpp"

namespace {

constexpr int kShort = 128;      // interval at code 0
constexpr int kDefault = 4096;   // interval at code 31
constexpr int kGap = 40;
constexpr int kIgnored = 38;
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
    uint8_t start = 0;      // type symbol of a message that starts here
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
            frame.start = type_;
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

// Downlink frames with a TIMING message at BX 0 of every orbit
class Downlink {
public:
    explicit Downlink(uint32_t first_orbit, int code = 0) : orbit_(first_orbit), code_(code) {}

    void set_code(int code) { code_ = code; }

    // Break the CRC of the TIMING messages from now on
    void set_broken(bool broken) { broken_ = broken; }

    void push(ttc::FrontEndModel& front_end)
    {
        if (bunch_ == 0) {
            std::vector<uint8_t> bytes = reference::timing_bytes(orbit_, 1, 4, static_cast<uint8_t>(1 | code_ << 2));
            if (broken_)
                bytes.back() ^= 0x01;
            symbols_ = reference::symbols2(bytes);
        }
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

    // Two orbits, the first lost to the hunt
    void give_interval(ttc::FrontEndModel& front_end)
    {
        for (int i = 0; i < 2 * kOrbitLength; i++)
            push(front_end);
    }

private:
    reference::Scrambler scrambler_;
    std::vector<uint8_t> symbols_;
    uint32_t orbit_;
    int code_;
    bool broken_ = false;
    int bunch_ = 0;
};

ttc::FrontEndConfig quiet_config()
{
    ttc::FrontEndConfig config;
    config.orbit_length = kOrbitLength;
    config.acknowledge = false;
    return config;
}

// Starts of TRACKs by the rule: the first after the idle run, then each in the
// first frame at least the interval in force after the last one
std::vector<int> scheduled(int frames, int switch_at, int code_before, int code_after)
{
    std::vector<int> starts = {kGap};
    for (int frame = kGap + 1; frame < frames; frame++) {
        int code = frame >= switch_at ? code_after : code_before;
        if (frame - starts.back() >= ttc::track_interval_frames(code))
            starts.push_back(frame);
    }
    return starts;
}

void schedule()
{
    check::group("first TRACK after the idle run, then one every 4,096 frames by default");
    ttc::FrontEndModel front_end;
    Decoder decoder;
    for (int i = 0; i < kGap + 2 * kDefault + 10; i++)
        decoder.push(front_end.send_return_frame());
    check_tracks(decoder);
    CHECK((decoder.track_starts() == std::vector<int>{kGap, kGap + kDefault, kGap + 2 * kDefault}));
    CHECK_EQ(front_end.track_interval(), 31);
    CHECK_EQ(front_end.counters().tracks, 3);

    check::group("every TIMING message sets the interval, used from the next frame on");
    for (int code : {0, 7, 63}) {
        ttc::FrontEndModel taker(quiet_config());
        Downlink downlink(700, code);
        Decoder frames;
        int taken = -1;
        int total = kGap + 2 * ttc::track_interval_frames(code) + 2 * kOrbitLength;
        for (int i = 0; i < total; i++) {
            downlink.push(taker);
            if (taken < 0 && taker.track_interval() == code)
                taken = i;
            frames.push(taker.send_return_frame());
        }
        check::where(check::format("code %d", code));
        check_tracks(frames);
        CHECK(taken > kOrbitLength && taken < 2 * kOrbitLength);
        CHECK(frames.track_starts() == scheduled(total, taken, 31, code));
        CHECK(frames.track_starts().size() >= 3);
    }
    check::where("");

    check::group("a TIMING message with a bad CRC leaves the interval alone");
    ttc::FrontEndModel kept(quiet_config());
    Downlink downlink(700, 5);
    downlink.give_interval(kept);
    CHECK_EQ(kept.track_interval(), 5);
    downlink.set_code(9);
    downlink.set_broken(true);
    for (int i = 0; i < 3 * kOrbitLength; i++)
        downlink.push(kept);
    CHECK_EQ(kept.track_interval(), 5);
    downlink.set_broken(false);
    for (int i = 0; i < kOrbitLength; i++)
        downlink.push(kept);
    CHECK_EQ(kept.track_interval(), 9);

    check::group("a front-end reset keeps the interval and sends a TRACK after its idle run");
    ttc::FrontEndModel again(quiet_config());
    Downlink short_downlink(700, 0);
    short_downlink.give_interval(again);
    Decoder continued;
    for (int i = 0; i < 250; i++)
        continued.push(again.send_return_frame());
    again.reset();
    CHECK_EQ(again.track_interval(), 0);
    for (int i = 0; i < 320; i++)
        continued.push(again.send_return_frame());
    check_tracks(continued);
    CHECK((continued.track_starts() ==
           std::vector<int>{kGap, kGap + kShort, 250 + kGap, 250 + kGap + kShort, 250 + kGap + 2 * kShort}));
    for (int i = 0; i < kGap; i++)
        CHECK_EQ(continued.frames[static_cast<std::size_t>(250 + i)].model.after_reset, i + 1);
}

ttc::ReturnMessage reply(uint8_t sequence)
{
    ttc::ReturnMessage message;
    message.type = ttc::ReturnMessageType::ScReply;
    message.sequence = sequence;
    message.data = 0x12345678u + sequence;
    return message;
}

// A front-end that has taken the given interval from a TIMING message
ttc::FrontEndModel with_interval(int code)
{
    ttc::FrontEndModel front_end(quiet_config());
    Downlink downlink(700, code);
    downlink.give_interval(front_end);
    CHECK_EQ(front_end.track_interval(), code);
    return front_end;
}

std::vector<uint8_t> symbols_from(const Decoder& decoder, int first, int count)
{
    std::vector<uint8_t> symbols;
    for (int i = first; i < first + count; i++)
        symbols.push_back(decoder.frames[static_cast<std::size_t>(i)].symbol);
    return symbols;
}

void hold()
{
    // TRACKs at 40 and 168: a reply and its idle symbol take 11 frames
    check::group("a message starts only where it and its idle symbol end before the next TRACK");
    struct Case {
        int queued;
        int starts;
    };
    const Case cases[] = {{150, 150}, {157, 157}, {158, kGap + kShort + 2 + kGap}, {166, kGap + kShort + 2 + kGap}};
    for (const Case& item : cases) {
        check::where(check::format("reply queued at frame %d", item.queued));
        ttc::FrontEndModel front_end = with_interval(0);
        Decoder decoder;
        for (int i = 0; i < 4 * kShort + kGap; i++) {
            if (i == item.queued)
                front_end.queue_return_message(reply(1));
            decoder.push(front_end.send_return_frame());
        }
        check_tracks(decoder);
        CHECK((decoder.track_starts() == std::vector<int>{kGap, kGap + kShort, kGap + 2 * kShort, kGap + 3 * kShort}));
        CHECK(symbols_from(decoder, item.starts, 10) == ttc::encode_return_message(reply(1)));
        for (int i = item.queued; i < item.starts; i++)
            CHECK(decoder.frames[static_cast<std::size_t>(i)].symbol == 0 ||
                  decoder.frames[static_cast<std::size_t>(i)].track_type ||
                  decoder.frames[static_cast<std::size_t>(i)].track_crc);
        int waited = item.starts > kGap + kShort ? kGap + kShort - item.queued : 0;
        CHECK_EQ(front_end.counters().holds, static_cast<uint64_t>(waited));
    }
    check::where("");

    check::group("only a change of the interval delays a TRACK behind a message");
    ttc::FrontEndModel front_end = with_interval(7);
    Downlink downlink(900, 0);
    Decoder decoder;
    for (int i = 0; i < 600; i++) {
        if (i == 598)
            front_end.queue_return_message(reply(2));
        decoder.push(front_end.send_return_frame());
    }

    // The reply runs from frame 598 to 607 and its idle symbol to 608
    downlink.give_interval(front_end);
    for (int i = 600; i < 900; i++)
        decoder.push(front_end.send_return_frame());
    check_tracks(decoder);
    CHECK((decoder.track_starts() == std::vector<int>{kGap, 609, 609 + kShort, 609 + 2 * kShort}));
    CHECK(symbols_from(decoder, 598, 10) == ttc::encode_return_message(reply(2)));
}

void gap()
{
    check::group("gap of 40 frames with idle symbols while messages wait");
    ttc::FrontEndModel front_end = with_interval(0);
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
    CHECK(starts.size() >= 15);
    for (std::size_t n = 0; n < starts.size(); n++) {
        int start = starts[n];
        check::where(check::format("TRACK at %d", start));
        CHECK_EQ(start, kGap + static_cast<int>(n) * kShort);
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
    CHECK(front_end.counters().holds > 0);
}

void strobe()
{
    check::group("acknowledge strobe held out of the gap");
    int in_gap = 0;
    int on_track = 0;
    int last_gap_frame = 0;
    for (int delay = 0; delay < kShort + 8; delay++) {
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

        // The strobe waits for the first frame after the gap, and the ACK for the gap or the TRACK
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
    ttc::FrontEndModel front_end = with_interval(0);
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
    int busy_gap = -1;                 // TRACK whose gap frames carry busy, 0 elsewhere
    std::map<int, uint16_t> errors;
    std::map<int, uint8_t> symbols;    // symbols sent outside the TRACKs, idle elsewhere
    bool presync = false;              // start in PRESYNC at the right offset
    int interval = 0;                  // TRACK_INTERVAL
};

CardRun run_card(const CardStream& stream, int frames)
{
    Line line;
    ttc::ReturnLinkReceiver card;
    card.set_track_interval(stream.interval);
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
            if (k >= 2 && k < 2 + kGap && start == stream.busy_gap)
                busy = 1;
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

// A stream from power-on reaches SYNC after frame 15. The first TRACK in SYNC
// only sets the schedule, and the one an interval later is recognised.
constexpr int kLead = 20;
constexpr int kTrackAt = kLead + kShort;
constexpr int kFrames = kTrackAt + 60;
constexpr int kInSync = kFrames - 16;

void card_ignores()
{
    check::group("card ignores 38 gap frames, busy held, corrupted ones not counted");
    CardStream stream;
    stream.tracks = {kLead, kTrackAt};
    stream.busy_gap = kTrackAt;
    stream.errors = errors(kTrackAt, kUncorrectable, 2, 1 + kIgnored);
    CardRun run = run_card(stream, kFrames);
    CHECK_EQ(run.state, ttc::SyncState::Sync);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.tracks_dropped, 1);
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

    // The gap of the TRACK that set the schedule is received like other frames
    for (int k = 2; k < 2 + kGap; k++)
        CHECK(!run.frames[static_cast<std::size_t>(kLead + k)].ignored);

    check::group("card counts corrupted frames 39 and 40 of a gap");
    stream.busy_gap = -1;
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
        card.set_track_interval(0);
        std::vector<ttc::ReturnLinkFrame> frames;
        int due = -1;
        for (int i = 0; i < kFrames; i++) {
            int k = i - kTrackAt;
            int lead = i - kLead;
            uint8_t symbol = k == 0 || lead == 0 ? kTrackType : k == 1 || lead == 1 ? kTrackCrc : 0;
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
        stream.tracks = {kLead, kTrackAt};
        stream.errors[kTrackAt + item.errored] = kUncorrectable;
        stream.errors[kTrackAt + 5] = kUncorrectable;
        CardRun run = run_card(stream, kFrames);
        CHECK_EQ(run.counters.tracks, 0);
        CHECK_EQ(run.counters.ignored, 0);
        CHECK_EQ(run.counters.uncorrectable, 2);
        CHECK(run.frames[kTrackAt + 5].busy);
        CHECK(!run.frames[kTrackAt + 5].ignored);
    }

    // A TRACK judged before SYNC is not one, and marks nothing
    check::where("PRESYNC");
    CardStream stream;
    stream.tracks = {4, kLead, kTrackAt};
    stream.presync = true;
    CardRun run = run_card(stream, kFrames);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.tracks_dropped, 1);
    CHECK(!run.frames[8].ignored);
    CHECK(!run.frames[kLead + 4].ignored);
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

    // The ACK starts 40 frames after a recognised TRACK and loses its type frame
    constexpr int kAck = kTrackAt + 40;
    constexpr int kFalse = kAck + 4;
    constexpr int kNext = kTrackAt + kShort;
    CardStream stream;
    stream.tracks = {kLead, kTrackAt, kNext};
    for (std::size_t k = 0; k < ack.size(); k++)
        stream.symbols[kAck + static_cast<int>(k)] = ack[k];
    stream.errors[kAck] = kUncorrectable;

    // Stop at the misframed CRC frame to see its drop alone
    CardRun run = run_card(stream, kFalse + 2);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.tracks_dropped, 2);
    CHECK_EQ(run.counters.message_drops, 2);
    CHECK(!run.frames[kFalse + 1].track);
    CHECK(!run.frames[kFalse + 1].message.has_value());

    // Nothing after it is ignored until the real TRACK's gap
    run = run_card(stream, kNext + 2 + kGap + 10);
    CHECK_EQ(run.state, ttc::SyncState::Sync);
    CHECK_EQ(run.counters.tracks, 2);
    CHECK_EQ(run.counters.ignored, 2 * kIgnored);
    CHECK_EQ(run.counters.sync_losses, 0);
    for (int i = kFalse + 2; i < kNext + 2; i++) {
        check::where(check::format("frame %d", i));
        CHECK(!run.frames[static_cast<std::size_t>(i)].ignored);
    }
    check::where("");
    CHECK(run.frames[kNext + 1].track);
    CHECK(run.frames[kNext + 2].ignored);

    // A TRACK lost to a line error leaves room for a misframed one any number
    // of frames on, which only the next real TRACK's place tells apart
    check::group("misframed TRACK 126 frames or more after the last one is dropped");
    for (int late : {126, 127, 150, 200, 250}) {
        check::where(check::format("misframed CRC frame %d frames on", late));
        int ack_at = kTrackAt + 1 + late - 5;
        CardStream lost;
        lost.tracks = {kLead, kTrackAt, kNext + kShort};
        for (std::size_t k = 0; k < ack.size(); k++)
            lost.symbols[ack_at + static_cast<int>(k)] = ack[k];
        lost.errors[ack_at] = kUncorrectable;
        CardRun seen = run_card(lost, kNext + kShort + 2 + kGap + 4);
        CHECK(!seen.frames[static_cast<std::size_t>(ack_at + 5)].track);
        CHECK(!seen.frames[static_cast<std::size_t>(ack_at + 6)].ignored);
        CHECK(seen.frames[static_cast<std::size_t>(kNext + kShort + 1)].track);
        CHECK_EQ(seen.counters.tracks, 2);
        CHECK_EQ(seen.counters.ignored, 2 * kIgnored);
    }
    check::where("");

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
    run = run_card(stream, kNext);
    CHECK_EQ(run.frames[kAck + 6].symbol, 0x01);
    CHECK_EQ(run.counters.tracks, 1);
    CHECK_EQ(run.counters.message_drops, 2);
    const auto& received = run.frames[static_cast<std::size_t>(after + 3)].message;
    if (CHECK(received.has_value()) && CHECK_EQ(received->type, ttc::ReturnMessageType::Buffer))
        CHECK_EQ(received->buffer_level, 0x5a);
}

// Recognised and dropped TRACKs of a stream, by TRACK start
struct Judged {
    std::vector<int> recognised;
    uint64_t dropped = 0;
};

Judged judge(const std::vector<int>& tracks, int code = 0)
{
    CardStream stream;
    stream.tracks = tracks;
    stream.interval = code;
    CardRun run = run_card(stream, tracks.back() + 2 + kGap + 4);
    Judged judged;
    for (int start : tracks)
        if (run.frames[static_cast<std::size_t>(start + 1)].track)
            judged.recognised.push_back(start);
    judged.dropped = run.counters.tracks_dropped;
    CHECK_EQ(run.counters.message_drops, judged.dropped);
    CHECK_EQ(run.counters.ignored, judged.recognised.size() * kIgnored);
    return judged;
}

void schedule_rule()
{
    check::group("TRACKs an interval apart are recognised after the first in SYNC");
    Judged judged = judge({20, 148, 276, 404});
    CHECK((judged.recognised == std::vector<int>{148, 276, 404}));
    CHECK_EQ(judged.dropped, 1);

    // CRC frames at 149 and 276: 404 is 255 frames after the first mark, which
    // still holds, and 532 comes after it has lapsed
    check::group("a TRACK off the schedule is dropped, and a new schedule is taken up once the old one lapses");
    judged = judge({20, 148, 275, 403, 531, 659});
    CHECK((judged.recognised == std::vector<int>{148, 531, 659}));
    CHECK_EQ(judged.dropped, 3);
    judged = judge({20, 148, 277, 405, 533});
    CHECK((judged.recognised == std::vector<int>{148, 405, 533}));
    CHECK_EQ(judged.dropped, 2);

    check::group("2I after a mark is recognised, 3I is not");
    judged = judge({20, 148, 404});
    CHECK((judged.recognised == std::vector<int>{148, 404}));
    judged = judge({20, 148, 532, 660});
    CHECK((judged.recognised == std::vector<int>{148, 660}));
    CHECK_EQ(judged.dropped, 2);

    check::group("the interval of TRACK_INTERVAL counts");
    judged = judge({20, 276, 532, 1044}, 1);
    CHECK((judged.recognised == std::vector<int>{276, 532, 1044}));
    judged = judge({20, 148, 276, 404}, 1);
    CHECK(judged.recognised.empty());
    CHECK_EQ(judged.dropped, 4);
    judged = judge({20, 20 + 4096, 20 + 8192}, 31);
    CHECK((judged.recognised == std::vector<int>{20 + 4096, 20 + 8192}));
    judged = judge({20, 20 + 8192, 20 + 3 * 8192}, 63);
    CHECK((judged.recognised == std::vector<int>{20 + 8192, 20 + 3 * 8192}));

    check::group("a new value of TRACK_INTERVAL counts from the next CRC frame");
    {
        Line line;
        ttc::ReturnLinkReceiver card;
        card.set_track_interval(0);
        std::vector<ttc::ReturnLinkFrame> frames;
        const std::vector<int> tracks = {20, 148, 276, 532, 788};
        for (int i = 0; i < 800; i++) {
            if (i == 300)
                card.set_track_interval(1);
            uint8_t symbol = 0;
            for (int start : tracks)
                symbol = i == start ? kTrackType : i == start + 1 ? kTrackCrc : symbol;
            card.push_frame(line.frame(0, 0, symbol), frames);
        }
        CHECK(frames[149].track);
        CHECK(frames[277].track);
        CHECK(frames[533].track);
        CHECK(frames[789].track);
        CHECK_EQ(card.counters().tracks, 4);
    }

    check::group("entering SYNC forgets both marks");
    {
        Line line;
        ttc::ReturnLinkReceiver card;
        card.set_track_interval(0);
        std::vector<ttc::ReturnLinkFrame> frames;
        for (int i = 0; i < 450; i++) {
            if (i == 200)
                card.reset();
            bool track = i == 20 || i == 148 || i == 276 || i == 404;
            bool crc = i == 21 || i == 149 || i == 277 || i == 405;
            card.push_frame(line.frame(0, 0, track ? kTrackType : crc ? kTrackCrc : 0), frames);
        }
        CHECK(frames[149].track);
        CHECK(!frames[277].track);
        CHECK(frames[405].track);
        CHECK_EQ(card.counters().tracks, 1);
        CHECK_EQ(card.counters().tracks_dropped, 1);
    }

    // Four uncorrectable frames drop the link to HUNT at the same offset
    check::where("SYNC lost and regained");
    CardStream lost;
    lost.tracks = {20, 148, 276, 404};
    lost.errors = errors(200, kUncorrectable, 0, 3);
    CardRun run = run_card(lost, 450);
    CHECK_EQ(run.counters.sync_losses, 1);
    CHECK_EQ(run.state, ttc::SyncState::Sync);
    CHECK(run.frames[149].track);
    CHECK(!run.frames[277].track);
    CHECK(run.frames[405].track);
    CHECK(run.frames[405].taken_up);
    check::where("");

    check::group("untracked after more than 2I frames without a recognised TRACK");
    {
        Line line;
        ttc::ReturnLinkReceiver card;
        card.set_track_interval(0);
        std::vector<ttc::ReturnLinkFrame> frames;
        const std::vector<int> tracks = {20, 148, 276, 660, 788};
        int first_marked = -1;
        int cleared = -1;
        bool marked_early = false;
        for (int i = 0; i < 900; i++) {
            uint8_t symbol = 0;
            for (int start : tracks)
                symbol = i == start ? kTrackType : i == start + 1 ? kTrackCrc : symbol;
            card.push_frame(line.frame(0, 0, symbol), frames);
            if (card.untracked() && first_marked < 0)
                first_marked = i;
            if (card.untracked() && i < 400)
                marked_early = true;
            if (first_marked >= 0 && cleared < 0 && !card.untracked())
                cleared = i;
        }
        CHECK(!marked_early);
        CHECK_EQ(first_marked, 277 + 2 * kShort + 1);
        CHECK_EQ(cleared, 789);
        CHECK(!frames[661].track);
        CHECK(frames[789].track);
    }

    check::group("every TRACK of a busy front-end is recognised after the first");
    ttc::FrontEndModel front_end = with_interval(0);
    ttc::ReturnLinkReceiver receiver;
    receiver.set_track_interval(0);
    std::vector<ttc::ReturnLinkFrame> judged_frames;
    Decoder decoder;
    uint64_t sent = 0;
    int received = 0;
    for (int i = 0; i < 4000; i++) {
        if (i % 9 == 0)
            front_end.queue_return_message(reply(static_cast<uint8_t>(i)));
        ttc::ReturnFrameSent frame = front_end.send_return_frame();
        decoder.push(frame);
        sent += frame.track_crc;
        receiver.push_frame(frame.frame, judged_frames);
    }
    for (const auto& frame : judged_frames)
        received += frame.message && frame.message->type == ttc::ReturnMessageType::ScReply;
    std::vector<int> starts = decoder.track_starts();
    for (std::size_t n = 1; n < starts.size(); n++)
        CHECK_EQ(starts[n] - starts[n - 1], kShort);
    CHECK(sent > 25);
    CHECK_EQ(receiver.counters().tracks, sent - 1);
    CHECK_EQ(receiver.counters().tracks_dropped, 1);
    CHECK_EQ(receiver.counters().message_drops, 1);
    CHECK_EQ(receiver.counters().sync_losses, 0);
    CHECK(front_end.counters().holds > 30);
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
    // TRACKs at 40 and 168
    constexpr int kSecond = kGap + kShort;
    check::group("40 idle frames with busy set after a front-end reset, then a TRACK");
    int cut_tracks = 0;
    int in_gaps = 0;
    int cut_messages = 0;
    for (int offset = -12; offset < kGap + 8; offset++) {
        check::where(check::format("reset before frame %d, TRACK at %d", kSecond + 1 + offset, kSecond));
        ttc::FrontEndModel front_end = with_interval(0);
        reference::Descrambler descrambler;
        auto fields = [&descrambler](const ttc::ReturnFrameSent& sent) {
            uint8_t payload = static_cast<uint8_t>(descrambler.word(sent.frame >> 4, 8));
            return Fields{payload >> 7 & 1, payload >> 6 & 1, static_cast<uint8_t>(payload & 0x3f)};
        };

        // Frames before the reset, with a reply in progress at the earliest offsets
        int reset_at = kSecond + 1 + offset;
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

        // A TRACK follows at once, the first reply after its gap, and the next TRACK an interval on
        ttc::ReturnFrameSent track = front_end.send_return_frame();
        CHECK(track.track_type);
        CHECK_EQ(fields(track).busy, 0);
        for (int k = 0; k <= kGap; k++)
            fields(front_end.send_return_frame());
        ttc::ReturnFrameSent next = front_end.send_return_frame();
        Fields first = fields(next);
        CHECK_EQ(first.symbol, 0x03);
        CHECK_EQ(first.busy, 0);
        int again = -1;
        for (int i = kGap + 2 + kGap + 1; i < kGap + kShort + 20 && again < 0; i++)
            if (front_end.send_return_frame().track_type)
                again = i;
        CHECK_EQ(again, kGap + kShort);
    }
    check::where("");
    CHECK_EQ(cut_tracks, 1);
    CHECK_EQ(in_gaps, kGap - 1);
    CHECK(cut_messages >= 2);

    check::group("a front-end reset in a gap loses no message at the card");
    for (int gap_frame = 0; gap_frame <= kGap; gap_frame++) {
        // Gap frame 0 stands for the CRC frame, so that reset cuts the TRACK
        check::where(check::format("reset before gap frame %d", gap_frame));
        ttc::FrontEndModel front_end = with_interval(0);
        ttc::ReturnLinkReceiver card;
        card.set_track_interval(0);
        std::vector<ttc::ReturnLinkFrame> judged;
        std::vector<ttc::ReturnFrameSent> sent;
        int crc = -1;
        int reset_at = -1;
        uint64_t crcs = 0;
        for (int i = 0; i < 700; i++) {
            // Reset where the gap frame of the second TRACK is due, then queue replies at once
            if (crc >= 0 && reset_at < 0 && i == crc + gap_frame) {
                reset_at = i;
                front_end.reset();
                for (int n = 0; n < 6; n++)
                    front_end.queue_return_message(reply(static_cast<uint8_t>(10 + n)));
            }
            sent.push_back(front_end.send_return_frame());
            crcs += sent.back().track_crc;
            if (sent.back().track_type && i > kGap && crc < 0)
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
        CHECK_EQ(card.counters().sync_losses, 0);

        // The first TRACK in SYNC is dropped, and so are the first two after
        // the reset while the old schedule holds. A TRACK cut by the reset is
        // a message with a bad CRC, and leaves no schedule to hold.
        uint64_t dropped = gap_frame == 0 ? 2 : 3;
        CHECK_EQ(card.counters().tracks_dropped, dropped);
        CHECK_EQ(card.counters().message_drops, 3u);
        CHECK_EQ(card.counters().tracks, crcs - dropped);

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

// Line errors on a stream full of ACKs for orbit 1,072, whose body holds a
// TRACK. While the link follows the schedule the card must recognise only
// TRACKs that the front-end sent. Taking up a schedule has no such guarantee,
// and its count is printed for the design review.
void misframe_count()
{
    check::group("no misframed TRACK is recognised while the link follows the schedule");
    for (int code : {0, 3}) {
        ttc::FrontEndModel front_end = with_interval(code);
        ttc::ReturnLinkReceiver card;
        card.set_track_interval(code);
        std::mt19937 random(static_cast<unsigned>(29 + code));
        std::vector<ttc::ReturnLinkFrame> judged;
        std::vector<bool> sent_crc;
        ttc::ReturnMessage ack;
        ack.type = ttc::ReturnMessageType::Ack;
        ack.orbit = 1072;
        for (int i = 0; i < 400000; i++) {
            if (i % 10 == 0)
                front_end.queue_return_message(ack);
            ttc::ReturnFrameSent frame = front_end.send_return_frame();
            sent_crc.push_back(frame.track_crc);
            uint16_t line = frame.frame;
            if (random() % 50 == 0)
                line ^= kUncorrectable;
            card.push_frame(line, judged);
        }
        uint64_t following = 0;
        uint64_t taken_up = 0;
        uint64_t false_following = 0;
        uint64_t false_taken_up = 0;
        for (std::size_t i = 0; i < judged.size() && i < sent_crc.size(); i++) {
            if (!judged[i].track)
                continue;
            following += !judged[i].taken_up;
            taken_up += judged[i].taken_up;
            false_following += !judged[i].taken_up && !sent_crc[i];
            false_taken_up += judged[i].taken_up && !sent_crc[i];
        }
        uint64_t dropped = card.counters().tracks_dropped;
        check::where(check::format("code %d", code));
        std::printf("    code %d: %llu TRACKs sent, %llu recognised while following (%llu not sent), %llu taking up "
                    "a schedule (%llu not sent), %llu dropped\n",
                    code, static_cast<unsigned long long>(front_end.counters().tracks),
                    static_cast<unsigned long long>(following), static_cast<unsigned long long>(false_following),
                    static_cast<unsigned long long>(taken_up), static_cast<unsigned long long>(false_taken_up),
                    static_cast<unsigned long long>(dropped));
        CHECK_EQ(judged.size(), sent_crc.size());
        CHECK_EQ(card.counters().sync_losses, 0);
        CHECK_EQ(false_following, 0);
        CHECK(dropped > 1000);
        CHECK(following > front_end.counters().tracks / 2);
        CHECK(false_taken_up * 100 <= dropped);
    }
    check::where("");
}

void flood()
{
    check::group("a BUFFER flood fills every free slot, and a reply takes the next one");
    constexpr uint8_t kBuffer = 0x02;
    constexpr uint8_t kReply = 0x03;
    ttc::FrontEndModel front_end = with_interval(0);
    front_end.set_buffer_flood(true);
    Decoder decoder;
    const int queued = kGap + 2 * kShort + 61;
    int frames = kGap + 5 * kShort;
    for (int i = 0; i < frames; i++) {
        if (i == queued)
            front_end.queue_return_message(reply(4));
        decoder.push(front_end.send_return_frame());
    }
    check_tracks(decoder);
    std::vector<int> tracks = decoder.track_starts();
    CHECK((tracks == std::vector<int>{kGap, kGap + kShort, kGap + 2 * kShort, kGap + 3 * kShort, kGap + 4 * kShort}));

    // Nothing before the end of the first gap but its TRACK
    for (int i = 0; i < kGap + 2 + kGap; i++)
        CHECK_EQ(decoder.frames[static_cast<std::size_t>(i)].start, i == kGap ? kTrackType : 0);

    // Messages back to back from the end of each gap: 86 free frames hold 17 BUFFERs, or the reply and 15
    int reply_start = -1;
    uint64_t buffers = 0;
    for (std::size_t n = 0; n + 1 < tracks.size(); n++) {
        int counted = 0;
        int free = tracks[n] + 2 + kGap;
        bool with_reply = false;
        for (int i = tracks[n] + 2 + kGap; i < tracks[n + 1]; i++) {
            uint8_t start = decoder.frames[static_cast<std::size_t>(i)].start;
            if (start == 0)
                continue;
            check::where(check::format("message at frame %d", i));
            CHECK(start == kBuffer || start == kReply);
            CHECK_EQ(i, free);
            free = i + (start == kReply ? 11 : 5);
            if (start == kReply) {
                CHECK_EQ(reply_start, -1);
                reply_start = i;
                with_reply = true;
            } else {
                ++counted;
            }
        }
        buffers += static_cast<uint64_t>(counted);
        check::where(check::format("interval from frame %d", tracks[n]));
        CHECK_EQ(counted, with_reply ? 15 : 17);
    }
    check::where("");
    CHECK(reply_start >= queued && reply_start < queued + 5);
    if (reply_start >= 0)
        CHECK(symbols_from(decoder, reply_start, 10) == ttc::encode_return_message(reply(4)));

    // A BUFFER counts as sent once its CRC symbol has gone
    for (int i = tracks.back() + 2 + kGap; i + 3 < frames; i++)
        buffers += decoder.frames[static_cast<std::size_t>(i)].start == kBuffer;
    CHECK_EQ(front_end.counters().buffers_sent, buffers);

    check::group("a flood that stops ends the BUFFER in progress and starts no other");
    int stop = -1;
    for (int i = frames; stop < 0; i++) {
        decoder.push(front_end.send_return_frame());
        if (decoder.frames.back().start == kBuffer)
            stop = i + 2;
    }
    for (int i = static_cast<int>(decoder.frames.size()); i < stop; i++)
        decoder.push(front_end.send_return_frame());
    uint64_t before = front_end.counters().buffers_sent;
    front_end.set_buffer_flood(false);
    for (int i = stop; i < stop + 3 * kShort; i++)
        decoder.push(front_end.send_return_frame());
    check_tracks(decoder);
    CHECK(symbols_from(decoder, stop - 2, 5)[4] == 0);
    for (int i = stop; i < stop + 3 * kShort; i++)
        CHECK(decoder.frames[static_cast<std::size_t>(i)].start == 0 ||
              decoder.frames[static_cast<std::size_t>(i)].start == kTrackType);
    CHECK_EQ(front_end.counters().buffers_sent, before + 1);
    CHECK_EQ(front_end.counters().buffer_records, front_end.counters().buffers_sent);
}

}  // namespace

int main(int argc, char** argv)
{
    check::set_cases(argc, argv);
    schedule();
    hold();
    gap();
    strobe();
    busy();
    card_ignores();
    card_recognises();
    misframed_track();
    schedule_rule();
    reset_idle();
    misframe_count();
    flood();
    return check::finish();
}
