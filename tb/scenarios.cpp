// Scenarios
#include "scenarios.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <memory>

#include "Vttc_top.h"
#include "testbench.hpp"

namespace tb {

namespace protocol = ttc::eth::protocol;

namespace {

constexpr double kMicrosecond = 1e6;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "%08x", value);
    return text;
}

double orbits(const Testbench& bench, const char* key, double fallback)
{
    return bench.options.number(key, fallback) * bench.orbit_time();
}

// Set the short orbit once the ctrl domain answers, which is when its PLL has locked
bool set_card_registers(Testbench& bench)
{
    double wait = bench.options.number("configure_timeout_us", 200);
    double limit = bench.now() + wait * kMicrosecond;
    bool configured = false;
    while (bench.now() < limit && !bench.timed_out()) {
        if (bench.write_register("ORBIT_LENGTH", static_cast<uint32_t>(bench.orbit_length()))) {
            configured = true;
            break;
        }
        bench.run_for(2 * kMicrosecond);
    }
    char text[96];
    std::snprintf(text, sizeof text, "ORBIT_LENGTH could not be written within %.0f us of reset", wait);
    bench.expect(configured, text);
    if (!configured) return false;

    if (bench.options.has("slot"))
        bench.expect(bench.write_register("SLOT_NUMBER", static_cast<uint32_t>(bench.options.number("slot", 0))),
                     "SLOT_NUMBER write");
    std::printf("  registers set at %.3f us, orbit of %d BX\n", bench.now() * 1e-6, bench.orbit_length());
    return true;
}

// Link registers live in the tx domain, which is held in reset until calibration ends.
void set_link_registers(Testbench& bench)
{
    if (bench.options.has("track_interval"))
        bench.expect(bench.write_register("TRACK_INTERVAL", static_cast<uint32_t>(bench.options.number(
                                                                "track_interval", ttc::kTrackIntervalDefault))),
                     "TRACK_INTERVAL write");
    if (bench.options.has("ack_window"))
        bench.expect(bench.write_register("ACK_WINDOW", static_cast<uint32_t>(bench.options.number("ack_window", 2))),
                     "ACK_WINDOW write");
}

// Set the short orbit once the ctrl domain answers, and wait for the card to serve triggers
bool configure_card(Testbench& bench, const std::string& reason)
{
    if (!set_card_registers(bench)) return false;

    // The return links scan and drift from the release of the tx domain on,
    // so the tracking interval is written at once then.
    uint32_t interval = static_cast<uint32_t>(bench.options.number("track_interval", ttc::kTrackIntervalDefault));
    if (bench.options.has("track_interval")) {
        ResetWatch* tx = bench.reset_watch("tx");
        double tx_limit = bench.now() + bench.options.number("ready_timeout_us", 4000) * kMicrosecond;
        while (tx && tx->valid() && (tx->releases() == 0 || tx->asserted()) && bench.now() < tx_limit &&
               !bench.timed_out())
            bench.run_for(kMicrosecond);
        bench.expect(bench.write_register("TRACK_INTERVAL", interval), "TRACK_INTERVAL write");
        std::printf("  TRACK_INTERVAL %u (%d frames) at %.3f us\n", interval,
                    ttc::track_interval_frames(static_cast<int>(interval)), bench.now() * 1e-6);
    }
    if (!bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * kMicrosecond, reason)) return false;

    // A tx reset during bring-up returns the interval to its default
    uint32_t held = 0;
    bench.expect(bench.read_register("TRACK_INTERVAL", held), "TRACK_INTERVAL read");
    if (!bench.options.has("track_interval")) {
        bench.expect(held == interval, "TRACK_INTERVAL reads " + std::to_string(held) + " after reset");
    } else if (held != interval) {
        std::printf("  TRACK_INTERVAL read %u after bring-up, written again\n", held);
        bench.expect(bench.write_register("TRACK_INTERVAL", interval), "TRACK_INTERVAL write");
    }
    if (bench.options.has("ack_window"))
        bench.expect(bench.write_register("ACK_WINDOW", static_cast<uint32_t>(bench.options.number("ack_window", 2))),
                     "ACK_WINDOW write");
    return true;
}

}  // namespace

// Power on, set the short orbit and wait for the card to serve triggers
bool start_card(Testbench& bench)
{
    // In a sequence the card is already up, and a step starts once it is ready again.
    if (bench.started()) {
        if (bench.ready()) return true;
        return bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * kMicrosecond, "previous step");
    }
    bench.set_started();

    // The release of reset_n against the free-running clocks sets their relative phases
    double hold = bench.options.number("reset_hold_us", 0.5);
    std::printf("  power-on reset, released at %.3f us\n", hold);
    bench.power_on_reset(hold * kMicrosecond);
    return configure_card(bench, "bring-up");
}

namespace {

void busy_burst(Testbench& bench, int link, double begin, int bunches)
{
    ttc::FrontEndModel* front_end = bench.front_ends[static_cast<std::size_t>(link)].get();
    bench.bench.at(static_cast<Time>(begin), [front_end] { front_end->set_busy(true); });
    bench.bench.at(static_cast<Time>(begin + bunches * kBx), [front_end] { front_end->set_busy(false); });
}

// Random busy bursts over a span, on one to three links at a time
int scatter_busy(Testbench& bench, double begin, double end, int bursts, int shortest, int longest)
{
    int placed = 0;
    for (int i = 0; i < bursts; ++i) {
        double when = begin + bench.random.uniform() * (end - begin);
        int length = shortest + static_cast<int>(bench.random.below(static_cast<uint32_t>(longest - shortest + 1)));
        int links = 1 + static_cast<int>(bench.random.below(3));
        for (int j = 0; j < links; ++j) {
            busy_burst(bench, static_cast<int>(bench.random.below(kLinks)), when, length);
            ++placed;
        }
    }
    return placed;
}

}  // namespace

void check_delivery(Testbench& bench)
{
    const CheckerTotals& totals = bench.checker.totals();
    bench.expect(totals.judged > 0, "no downlink BX was judged");
    bench.expect(totals.accepted > 0, "no trigger code was delivered");
    bench.expect(totals.orbit_hb > 0, "no ORBIT or HB code was judged");
    bench.expect(totals.quiet_codes > 0, "no code was checked in a quiet BX");
    bench.expect(totals.busy_checked > 0, "no code was checked against the upstream busy bit");
    bench.expect(totals.timing_checked > 0, "no TIMING message was checked");
    for (int link = 0; link < kLinks; ++link) {
        if (bench.checker.latency()[link].samples == 0)
            bench.expect(false, "no latency sample on link " + std::to_string(link));
    }
}

namespace {

// Counter registers against what the reference saw between two quiet reads
struct CounterRead {
    double when = 0;
    std::map<std::string, uint32_t> values;
};

CounterRead read_counters(Testbench& bench, const std::vector<std::string>& names)
{
    CounterRead read;
    read.when = bench.now();
    for (const std::string& name : names) {
        uint32_t value = 0;
        if (bench.read_register(name, value))
            read.values[name] = value;
        else
            bench.expect(false, "read of " + name + " failed");
    }
    return read;
}

void compare_counter(Testbench& bench, const CounterRead& before, const CounterRead& after, const std::string& name,
                     uint64_t expected)
{
    auto b = before.values.find(name);
    auto a = after.values.find(name);
    if (b == before.values.end() || a == after.values.end()) return;
    uint32_t delta = a->second - b->second;
    if (bench.checker.planted("counter")) ++expected;
    std::printf("  %s: %u counted, %llu expected\n", name.c_str(), delta, static_cast<unsigned long long>(expected));
    bench.expect(delta == expected, name + " counted " + std::to_string(delta) + ", expected " + std::to_string(expected));
}

// 1: every BX carries a code, every frame checked
void steady(Testbench& bench)
{
    if (!start_card(bench)) return;
    std::printf("  steady traffic for %.0f orbits\n", bench.options.number("orbits", 40));
    bench.run_traffic(orbits(bench, "orbits", 40));
    check_delivery(bench);
}

// 2: front-ends busy at random times, including during tracking
void stalls(Testbench& bench)
{
    if (!start_card(bench)) return;

    // busy from a disabled link must not stop codes
    if (bench.options.has("link_enable")) {
        uint32_t mask = static_cast<uint32_t>(bench.options.number("link_enable", 0xffff));
        bench.expect(bench.write_register("LINK_ENABLE", mask), "LINK_ENABLE write");
        uint32_t back = 0;
        bench.expect(bench.read_register("LINK_ENABLE", back) && back == mask, "LINK_ENABLE read-back");
        std::printf("  LINK_ENABLE 0x%04x\n", mask);
    }
    double span = orbits(bench, "orbits", 40);
    double begin = bench.now() + 2 * bench.orbit_time();
    int placed = scatter_busy(bench, begin, begin + span - 4 * bench.orbit_time(),
                              static_cast<int>(bench.options.number("bursts", 30)), 4, 120);
    std::printf("  %d busy bursts over %.0f orbits\n", placed, bench.options.number("orbits", 40));
    bench.run_traffic(span);
    check_delivery(bench);
    const CheckerTotals& totals = bench.checker.totals();
    bench.expect(totals.rejected > 0, "no code was rejected, so busy was never seen");
    bench.expect(totals.bound_checked > 0, "no code fell inside a front-end busy interval");
    std::printf("  worst reaction to a front-end busy: %.2f BX (bound 8 BX)\n", bench.checker.worst_reaction_bx());
}

// 3: bit errors on the downlink and on return links, counters checked
void errors(Testbench& bench)
{
    if (!start_card(bench)) return;
    std::vector<std::string> names = {"CRC_ERROR_COUNT", "SUSPECT_COUNT", "MULTI_HOT_COUNT", "REJECTED_COUNT",
                                      "ORBIT_MISMATCH_COUNT", "HB_MISMATCH_COUNT"};
    for (int link = 0; link < kLinks; ++link) {
        names.push_back("LINK" + std::to_string(link) + "_CORRECTED_COUNT");
        names.push_back("LINK" + std::to_string(link) + "_UNCORRECTABLE_COUNT");
    }

    bench.run_traffic(2 * bench.orbit_time());
    CounterRead before = read_counters(bench, names);
    bench.run_traffic(bench.orbit_time());

    // single and double errors in separate downlink frames
    double span = orbits(bench, "orbits", 30);
    uint64_t first = bench.onu.frames_sent() + 64;
    uint64_t last = first + static_cast<uint64_t>(span / kBx) - 128;
    int singles = static_cast<int>(bench.options.number("downlink_singles", 20));
    int doubles = static_cast<int>(bench.options.number("downlink_doubles", 8));
    for (int i = 0; i < singles + doubles; ++i) {
        uint64_t frame = first + (last - first) * static_cast<uint64_t>(i) / static_cast<uint64_t>(singles + doubles) +
                         bench.random.below(4);
        int bit = static_cast<int>(bench.random.below(24));
        bench.generator.flip_bit(frame, bit);
        if (i >= singles) bench.generator.flip_bit(frame, (bit + 1 + static_cast<int>(bench.random.below(23))) % 24);
    }

    // single and double errors on return links
    std::array<uint64_t, kLinks> corrected{}, uncorrectable{};
    uint64_t in_gaps = 0;
    for (int link = 0; link < kLinks; ++link) {
        ReturnDriver& driver = *bench.returns[static_cast<std::size_t>(link)];
        uint64_t base = driver.frames() + 64;
        for (int i = 0; i < 3; ++i) {
            uint64_t frame = base + bench.random.below(static_cast<uint32_t>(span / kBx) - 256);
            int bit = static_cast<int>(bench.random.below(12));
            driver.flip_bit(frame, bit);
            if (i == 2) driver.flip_bit(frame, (bit + 1 + static_cast<int>(bench.random.below(11))) % 12);
        }
    }
    for (int link = 0; link < kLinks; ++link) {
        bench.returns[static_cast<std::size_t>(link)]->on_frame = [&bench, link, &corrected, &uncorrectable,
                                                                   &in_gaps](const ReturnFrameRecord& record) {
            bench.checker.return_frame(link, record);

            // The card counts no ignored frame of a tracking gap
            if (record.errors == 0) return;
            if (record.ignored) {
                ++in_gaps;
                return;
            }
            ttc::Decoded12 decoded = ttc::decode_frame12(record.frame);
            if (decoded.status == ttc::FrameStatus::Corrected) ++corrected[static_cast<std::size_t>(link)];
            if (decoded.status == ttc::FrameStatus::Uncorrectable) ++uncorrectable[static_cast<std::size_t>(link)];
        };
    }

    // one jump of the orbit number, which the card must count once
    bench.generator.set_next_orbit(bench.onu.last_frame().orbit + 1001);
    ttc::CardCounters model_before = bench.checker.card().counters();

    bench.set_multi_hot_probability(bench.options.number("multi_hot", 0.01));
    std::printf("  %d single and %d double downlink errors, 3 errored frames per return link, multi-hot codes\n",
                singles, doubles);
    bench.run_traffic(span);
    bench.set_multi_hot_probability(0);
    bench.run_traffic(3 * bench.orbit_time());

    CounterRead after = read_counters(bench, names);
    std::printf("  %llu errored return frames fell in ignored gap frames\n", static_cast<unsigned long long>(in_gaps));
    for (int link = 0; link < kLinks; ++link) {
        bench.returns[static_cast<std::size_t>(link)]->on_frame = [&bench, link](const ReturnFrameRecord& record) {
            bench.checker.return_frame(link, record);
        };
    }
    bench.run_traffic(bench.orbit_time());

    // A read reflects codes decoded a few BX before it, so both reads fall in quiet stretches.
    Checker::Counts counts = bench.checker.count_between(before.when - 8 * kBx, after.when - 8 * kBx);
    compare_counter(bench, before, after, "CRC_ERROR_COUNT", counts.crc_errors);
    compare_counter(bench, before, after, "SUSPECT_COUNT", counts.suspect);
    compare_counter(bench, before, after, "MULTI_HOT_COUNT", counts.multi_hot);
    compare_counter(bench, before, after, "REJECTED_COUNT", counts.rejected);
    ttc::CardCounters model_after = bench.checker.card().counters();
    compare_counter(bench, before, after, "ORBIT_MISMATCH_COUNT", model_after.orbit_mismatch - model_before.orbit_mismatch);
    compare_counter(bench, before, after, "HB_MISMATCH_COUNT", model_after.hb_mismatch - model_before.hb_mismatch);
    for (int link = 0; link < kLinks; ++link) {
        compare_counter(bench, before, after, "LINK" + std::to_string(link) + "_CORRECTED_COUNT",
                        corrected[static_cast<std::size_t>(link)]);
        compare_counter(bench, before, after, "LINK" + std::to_string(link) + "_UNCORRECTABLE_COUNT",
                        uncorrectable[static_cast<std::size_t>(link)]);
    }
    bench.expect(counts.crc_errors > 0, "no downlink CRC error reached the card's delineator in SYNC");
    bench.expect(counts.multi_hot > 0, "no multi-hot code was sent");
    check_delivery(bench);
}

// Latency epochs must agree with each other as well as with L
void report_epoch(Testbench& bench, const std::string& label, std::vector<LatencyStats>& epochs)
{
    LatencyStats epoch = bench.checker.take_epoch();
    if (epoch.samples == 0) {
        std::printf("  latency %s: no delivered code\n", label.c_str());
        bench.expect(false, "no code delivered " + label);
        return;
    }
    std::printf("  latency %s: %.1f to %.1f ps (%.3f to %.3f UI) over %llu link frames\n", label.c_str(), epoch.min,
                epoch.max, epoch.min / kUi, epoch.max / kUi, static_cast<unsigned long long>(epoch.samples));
    epochs.push_back(epoch);
    double low = 1e30, high = -1e30;
    for (const LatencyStats& each : epochs) {
        low = std::min(low, each.min);
        high = std::max(high, each.max);
    }
    if (high - low >= kUi)
        bench.expect(false, "latency " + label + " differs from an earlier one by " + std::to_string(high - low) + " ps");
}

// SOFT_RESET bit of a domain, 0 for none
uint32_t domain_bit(const std::string& domain)
{
    return domain == "rx" ? 1 : domain == "tx" ? 2 : domain == "ctrl" ? 4 : 0;
}

bool can_reset(Testbench& bench, const std::string& domain)
{
    ResetWatch* watch = bench.reset_watch(domain);
    if (domain_bit(domain) != 0 && watch && watch->valid()) return true;
    bench.expect(false, "no way to reset or watch the " + domain + " domain alone");
    return false;
}

}  // namespace

// Reset one domain alone in traffic, with accesses while it is held and in
// the first cycle after it; false when the card does not get ready again
bool reset_domain(Testbench& bench, const std::string& domain)
{
    std::printf("  %s reset at %.3f us\n", domain.c_str(), bench.now() * 1e-6);
    uint32_t bit = domain_bit(domain);
    ResetWatch* watch = bench.reset_watch(domain);

    std::size_t window = bench.checker.open_window(bench.now() - kLatency - 2 * kBx, true, domain + " reset");

    // tx and ctrl resets restart the return links, an rx reset leaves them alone
    if (domain != "rx") bench.disturb_card(bench.now(), domain + " reset");

    // an access that starts while the domain is held, executed after the release or refused
    if (domain == "rx" || domain == "tx") {
        RegisterPort::Result held = bench.access(true, bench.register_address("SOFT_RESET"), bit);
        bench.expect(held.done && !held.error, "SOFT_RESET write for " + domain);
        if (domain == "rx") {
            RegisterPort::Result read = bench.access(false, bench.register_address("CRC_ERROR_COUNT"), 0);
            std::printf("  read during the rx reset: %s, data 0x%x\n", read.error ? "error" : "answered", read.data);
            bench.expect(read.done && (read.error || read.data == 0), "CRC_ERROR_COUNT read during the rx reset");
        } else {
            RegisterPort::Result write = bench.access(true, bench.register_address("ACK_WINDOW"), 3);
            uint32_t window_value = 0;
            bench.expect(bench.read_register("ACK_WINDOW", window_value), "ACK_WINDOW read-back");
            std::printf("  write during the tx reset: %s, ACK_WINDOW now %u\n", write.error ? "error" : "answered",
                        window_value);
            bench.expect(write.done && window_value == (write.error ? 2u : 3u),
                         "ACK_WINDOW " + std::to_string(window_value) + " after a write that was " +
                             (write.error ? "refused" : "answered"));
            bench.expect(bench.write_register("ACK_WINDOW", 2), "ACK_WINDOW restore");
        }
    }

    uint64_t releases = watch->releases();
    RegisterPort::Result request = bench.access(true, bench.register_address("SOFT_RESET"), bit);
    bench.expect(request.done && !request.error, "SOFT_RESET write for " + domain);

    // an access that waits while the domain is in reset
    uint32_t probe_address = bench.register_address(domain == "rx" ? "CRC_ERROR_COUNT"
                                                    : domain == "tx" ? "LINK_ENABLE" : "ORBIT_LENGTH");
    double limit = bench.now() + 20 * kMicrosecond;
    while (watch->releases() == releases && bench.now() < limit && !bench.timed_out())
        bench.bench.run_until(static_cast<Time>(bench.now() + 2000));
    bench.expect(watch->releases() > releases, domain + " reset never released within 20 us");
    std::printf("  %s reset held from %.3f to %.3f us\n", domain.c_str(), watch->last_assert() * 1e-6,
                watch->last_release() * 1e-6);

    // the first cycle after the release
    RegisterPort::Result first;
    if (domain == "ctrl") {
        first = bench.access(true, probe_address, static_cast<uint32_t>(bench.orbit_length()));
    } else if (domain == "tx") {
        first = bench.access(true, probe_address, bench.options.number("link_enable", 0xffff));
    } else {
        first = bench.access(false, probe_address, 0);
    }
    std::printf("  access %.1f ns after the release: %s%s, data 0x%x\n", (first.start - watch->last_release()) * 1e-3,
                first.done ? "answered" : "no answer", first.error ? " with error" : "", first.data);
    bench.expect(first.done && !first.error, "access in the first cycle after the " + domain + " reset");
    if (domain == "rx") bench.expect(first.data == 0, "CRC_ERROR_COUNT not cleared by the rx reset");

    // read back what the first access wrote
    if (domain != "rx") {
        RegisterPort::Result back = bench.access(false, probe_address, 0);
        uint32_t wanted = domain == "ctrl" ? static_cast<uint32_t>(bench.orbit_length())
                                           : static_cast<uint32_t>(bench.options.number("link_enable", 0xffff));
        bench.expect(back.done && !back.error && back.data == wanted,
                     "read-back after the " + domain + " reset gave " + std::to_string(back.data));
    }

    bool ready = bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * kMicrosecond, domain + " reset");
    if (!ready) return false;
    bench.checker.close_window(window, bench.now());
    return true;
}

namespace {
// Links named in a mask, as a list
std::string link_list(uint32_t mask)
{
    std::string text;
    for (int link = 0; link < kLinks; ++link)
        if (mask >> link & 1) text += (text.empty() ? "" : ",") + std::to_string(link);
    return text;
}

// SCAN_COUNT and SYNC_LOSS_COUNT of every link
struct ScanCounts {
    std::array<uint32_t, kLinks> scans{};
    std::array<uint32_t, kLinks> losses{};
    std::string text;
};

ScanCounts read_scans(Testbench& bench, const std::string& when)
{
    ScanCounts read;
    for (int link = 0; link < kLinks; ++link) {
        std::string prefix = "LINK" + std::to_string(link);
        std::size_t index = static_cast<std::size_t>(link);
        bench.expect(bench.read_register(prefix + "_SCAN_COUNT", read.scans[index]), prefix + "_SCAN_COUNT read");
        bench.expect(bench.read_register(prefix + "_SYNC_LOSS_COUNT", read.losses[index]),
                     prefix + "_SYNC_LOSS_COUNT read");
        read.text += " " + std::to_string(read.scans[index]);
    }
    std::printf("  SCAN_COUNT after %s:%s\n", when.c_str(), read.text.c_str());
    return read;
}

// Every link starts one scan of its return link when its links start, in a
// SCAN_COUNT that clears with the tx domain, and never leaves SYNC on a clean line
void check_scans(Testbench& bench, const std::string& when)
{
    ScanCounts read = read_scans(bench, when);
    uint32_t wrong = 0, lost = 0;
    for (int link = 0; link < kLinks; ++link) {
        if (read.scans[static_cast<std::size_t>(link)] != 1) wrong |= 1u << link;
        if (read.losses[static_cast<std::size_t>(link)] != 0) lost |= 1u << link;
    }
    if (wrong)
        bench.expect(false, "SCAN_COUNT after " + when + " is not 1 on links " + link_list(wrong) + " (read" +
                                read.text + "): every link starts one scan when its links start");
    if (lost)
        bench.expect(false, "SYNC_LOSS_COUNT not 0 after " + when + " on links " + link_list(lost) +
                                ", though no return line lost a frame");
}

// RESCAN of one link in traffic, which must count exactly one scan on that link
void rescan_one(Testbench& bench)
{
    ScanCounts before = read_scans(bench, "the resets");
    int link = static_cast<int>(bench.random.below(kLinks));
    std::printf("  rescan of link %d at %.3f us\n", link, bench.now() * 1e-6);
    double begin = bench.now();
    std::size_t id = bench.checker.disturb_links(static_cast<uint16_t>(1u << link), begin, "rescan");
    bench.expect(bench.write_register("RESCAN", 1u << link), "RESCAN write");
    bench.checker.end_disturbance(id, bench.now());
    uint32_t synced = 0;
    double limit = bench.now() + kResyncBound;
    do {
        bench.run_for(5 * kMicrosecond);
    } while (!(bench.read_register("LINK_SYNC", synced) && synced == 0xffff) && bench.now() < limit &&
             !bench.timed_out());
    bench.expect(synced == 0xffff, "links not back in SYNC within " + std::to_string(kResyncBound * 1e-6) +
                                       " us of the rescan");

    ScanCounts after = read_scans(bench, "a RESCAN of link " + std::to_string(link));
    uint32_t wrong = 0, lost = 0;
    for (int other = 0; other < kLinks; ++other) {
        std::size_t index = static_cast<std::size_t>(other);
        if (after.scans[index] - before.scans[index] != (other == link ? 1u : 0u)) wrong |= 1u << other;
        if (other != link && after.losses[index] != before.losses[index]) lost |= 1u << other;
    }
    if (wrong)
        bench.expect(false, "SCAN_COUNT went from" + before.text + " to" + after.text + " over a RESCAN of link " +
                                std::to_string(link) + ", which starts exactly one scan on that link alone");
    if (lost)
        bench.expect(false, "SYNC_LOSS_COUNT changed on links " + link_list(lost) + " over a RESCAN of link " +
                                std::to_string(link));
}

// What an rx reset must leave alone: the tx calibration and the latency monitor
struct Calibration {
    uint32_t count = 0;
    uint32_t changes = 0;
};

Calibration read_calibration(Testbench& bench)
{
    Calibration read;
    bench.expect(bench.read_register("CAL_COUNT", read.count), "CAL_COUNT read");
    bench.expect(bench.read_register("LATENCY_CHANGE_COUNT", read.changes), "LATENCY_CHANGE_COUNT read");
    return read;
}

// No latency change counted or alarmed since a time, and status_led showing a calibrated, idle card
void check_monitor_quiet(Testbench& bench, uint32_t changes_before, double since, const std::string& what)
{
    uint32_t changes = 0;
    bench.expect(bench.read_register("LATENCY_CHANGE_COUNT", changes), "LATENCY_CHANGE_COUNT read");
    double alarm = bench.leds.first_set(3, since);
    int leds = bench.bench.top().status_led;
    std::printf("  after %s: LATENCY_CHANGE_COUNT %u (%u before), status_led 0x%x, status_led bit 3 %s\n",
                what.c_str(), changes, changes_before, leds,
                alarm < 0 ? "never set" : ("set at " + std::to_string(alarm * 1e-6) + " us").c_str());
    bench.expect(changes == changes_before,
                 "LATENCY_CHANGE_COUNT went from " + std::to_string(changes_before) + " to " + std::to_string(changes) +
                     " over " + what + ", which leaves L unchanged");
    if (alarm >= 0)
        bench.expect(false, "status_led bit 3 (latency change counted or monitor alarm) set at " +
                                std::to_string(alarm * 1e-6) + " us during " + what + ", which leaves L unchanged");
    for (const auto& seen : bench.status_trail()) {
        if (seen.first < since || !(seen.second >> 8 & 1)) continue;
        bench.expect(false, "STATUS 0x" + hex(seen.second) + " at " + std::to_string(seen.first * 1e-6) +
                                " us has the latency monitor alarm (bit 8) set during " + what);
        break;
    }
    bench.expect(leds == 0x1, "status_led 0x" + std::to_string(leds) + " after " + what +
                                  ", expected 0x1 (calibrated and locked, no holdover, not busy, no latency change)");
}

// 4: each domain's reset alone in mid-traffic, with an access right after it
void resets(Testbench& bench)
{
    if (!start_card(bench)) return;
    bool scans = bench.options.number("scan_counts", 0) != 0;
    bool quiet = bench.options.number("monitor_quiet", 0) != 0;
    if (scans) check_scans(bench, "the bring-up");
    bench.run_for(4 * bench.orbit_time());
    std::vector<LatencyStats> epochs;
    report_epoch(bench, "before the resets", epochs);

    std::string list = bench.options.text("domains", "rx,tx,ctrl");
    std::vector<std::string> domains;
    for (std::size_t start = 0; start <= list.size();) {
        std::size_t comma = list.find(',', start);
        if (comma == std::string::npos) comma = list.size();
        domains.push_back(list.substr(start, comma - start));
        start = comma + 1;
    }

    for (const std::string& domain : domains) {
        if (!can_reset(bench, domain)) continue;

        // An rx reset restores L without a tx calibration
        bool judged = quiet && domain == "rx";
        Calibration before;
        if (judged) before = read_calibration(bench);
        double begin = bench.now();
        if (!reset_domain(bench, domain)) return;
        if (judged) {
            Calibration after = read_calibration(bench);
            std::printf("  CAL_COUNT 0x%08x before the rx reset, 0x%08x after\n", before.count, after.count);
            bench.expect(after.count == before.count,
                         "CAL_COUNT went from 0x" + hex(before.count) + " to 0x" + hex(after.count) +
                             " over an rx reset, which restores L without recalibrating tx_eclk");
            check_monitor_quiet(bench, before.changes, begin, "an rx reset");
        }

        // Links restart with the tx domain, and an rx reset leaves them alone
        if (scans) check_scans(bench, "the " + domain + " reset");
        bench.run_for(4 * bench.orbit_time());
        report_epoch(bench, "after the " + domain + " reset", epochs);
    }
    if (scans) rescan_one(bench);
    check_delivery(bench);
}

}  // namespace

// Stop the recovered clock at a half-UI position of the BX with user codes
// in flight, check holdover and bring the clock back at a new phase; false
// when the card does not get ready again
bool lose_clock(Testbench& bench, int number, int position, uint32_t expected_holdovers)
{
    // mark the last three BX and the cut one with user codes
    const ttc::OnuFrame& last = bench.onu.last_frame();
    uint64_t offset = 16 + bench.random.below(static_cast<uint32_t>(bench.orbit_length()));
    uint64_t cut = last.index + offset;
    for (int back = 0; back <= 3; ++back) {
        uint64_t bunches = static_cast<uint64_t>(last.bunch) + offset - static_cast<uint64_t>(back);
        uint32_t orbit = last.orbit + static_cast<uint32_t>(bunches / static_cast<uint64_t>(bench.orbit_length()));
        int bunch = static_cast<int>(bunches % static_cast<uint64_t>(bench.orbit_length()));
        if (bunch != 0) bench.force_code(orbit, bunch, static_cast<uint16_t>(1u << (14 - back)));
    }
    bench.onu.stop_at(cut, position);
    while (bench.onu.running() && !bench.timed_out()) bench.run_for(kBx);
    double lost = bench.now();
    std::printf("  loss %d: clock stopped at %.4f us, half-UI position %d of the BX\n", number, lost * 1e-6,
                position);
    std::size_t window = bench.checker.open_window(lost - kLatency - 4 * kBx, true, "clock loss");
    bench.disturb_card(lost, "clock loss");

    // holdover with the links on the free-running count
    double holdover = bench.options.number("holdover_us", 120) * kMicrosecond;
    double settle = bench.options.number("holdover_settle_us", 50) * kMicrosecond;
    bench.checker.expect_busy(lost + 2 * kMicrosecond, lost + holdover);
    bench.checker.holdover_span(lost + settle, lost + holdover);
    std::vector<std::size_t> timing_before;
    bench.run_for(settle);
    for (const auto& front_end : bench.front_ends) timing_before.push_back(front_end->timing_messages().size());
    bench.run_for(holdover - settle);

    uint32_t holdovers = 0;
    bench.expect(bench.read_register("HOLDOVER_COUNT", holdovers), "HOLDOVER_COUNT read in holdover");
    bench.expect(holdovers == expected_holdovers,
                 "HOLDOVER_COUNT " + std::to_string(holdovers) + ", expected " + std::to_string(expected_holdovers));
    bench.expect(bench.checker.upstream_busy_now(), "upstream busy clear in holdover");
    int leds = bench.bench.top().status_led;
    std::printf("  status_led 0x%x in holdover\n", leds);
    bench.expect((leds & 0x2) && (leds & 0x4) && !(leds & 0x1),
                 "status_led " + std::to_string(leds) + " in holdover, expected holdover and busy without calibrated");
    int expected_messages = static_cast<int>((holdover - settle) / bench.orbit_time()) - 2;
    for (int link = 0; link < kLinks; ++link) {
        int messages = static_cast<int>(bench.front_ends[static_cast<std::size_t>(link)]->timing_messages().size() -
                                        timing_before[static_cast<std::size_t>(link)]);
        if (messages < expected_messages)
            bench.expect(false, "link " + std::to_string(link) + " sent " + std::to_string(messages) +
                                    " TIMING messages in holdover, expected at least " +
                                    std::to_string(expected_messages));
    }
    std::printf("  holdover checked: %d orbits of TIMING messages expected per link\n", expected_messages);

    // clock back at a new phase
    double back = bench.now() + bench.random.uniform() * kBx;
    bench.onu.restart_at(back);
    bench.run_for(kBx);
    std::printf("  clock back at %.4f us\n", back * 1e-6);
    bool ready = bench.wait_ready(bench.options.number("ready_timeout_us", 4500) * kMicrosecond, "clock return");
    if (!ready) return false;
    bench.checker.close_window(window, bench.now());
    return true;
}

namespace {

// 5: recovered clock lost at a phase of the BX and brought back
void clock_loss(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.checker.set_marker_codes(0xf800);
    bench.run_for(2 * bench.orbit_time());
    std::vector<LatencyStats> epochs;
    report_epoch(bench, "before the losses", epochs);

    int losses = static_cast<int>(bench.options.number("losses", 2));
    int first_position = static_cast<int>(bench.options.number("first_position", 0));
    int position_step = static_cast<int>(bench.options.number("position_step", 11));
    uint32_t holdovers_before = 0;
    bench.read_register("HOLDOVER_COUNT", holdovers_before);

    for (int loss = 0; loss < losses; ++loss) {
        int position = (first_position + loss * position_step) % 24;
        if (!lose_clock(bench, loss + 1, position, holdovers_before + static_cast<uint32_t>(loss) + 1)) return;
        bench.run_for(4 * bench.orbit_time());
        report_epoch(bench, "after loss " + std::to_string(loss + 1), epochs);
    }

    // what became of the marked codes
    for (int bit = 11; bit <= 14; ++bit) {
        for (const auto& outcome : bench.checker.outcomes(static_cast<uint16_t>(1u << bit))) {
            std::printf("  marked %s at %.4f us: %s\n", ttc::code_name(bit), outcome.first_bit * 1e-6,
                        !outcome.complete ? "cut by the loss, not sent" : outcome.accepted ? "delivered at L" : "not delivered");
        }
    }
    check_delivery(bench);
}

// Sequencer states in STATUS bits 20:16
constexpr uint32_t kStateCal = 7;
constexpr uint32_t kStateRun = 11;
constexpr uint32_t kStateHoldover = 16;
constexpr uint32_t kStateReturn = 17;

uint32_t sequencer_state(uint32_t status) { return status >> 16 & 0x1f; }

// Longest time from the return of the recovered clock to a ready card, from
// the state times in the sequencer table of the specification
double return_bound(Testbench& bench)
{
    double lock = bench.options.number("pll_lock_us", 2) * kMicrosecond;
    double relock = lock + 20.5 * kMicrosecond;
    double window = 1024 * 20e3;

    // loss seen, DRAIN, HOLD_ENTER, HOLD_LOCK, HOLD_TX and HOLD_BC, all started before the return
    double entry = 0.16 * kMicrosecond + 0.32 * kMicrosecond + lock + relock + kMicrosecond + 1300 * kMicrosecond;

    // 64 good windows in a row, counted from inside a window
    double holdover = 65 * window;

    // RETURN, RX_START, TX_START, downlink SYNC in 12 hunted and 16 PRESYNC frames, CAL
    double back = relock + 0.8 * kMicrosecond + kMicrosecond + 28 * kBx + 180 * kMicrosecond;

    // LOCK_WAIT and BC beside the scan that starts with the links, then 64 upstream frames without busy
    double run = std::max(bench.orbit_time() + 1300 * kMicrosecond, kResyncBound) + 64 * kBx;
    return entry + holdover + back + run;
}

// Poll STATUS until the sequencer is in a state
bool wait_state(Testbench& bench, uint32_t state, double timeout)
{
    double limit = bench.now() + timeout;
    while (bench.now() < limit && !bench.timed_out()) {
        uint32_t status = 0;
        if (bench.read_register("STATUS", status) && sequencer_state(status) == state) return true;
        bench.run_for(0.25 * kMicrosecond);
    }
    return false;
}

// Stop onu_clk and both lanes at a random half-UI of a BX for a time, and
// open the hard window of the loss; returns the time of the stop
double stop_clock(Testbench& bench, double outage, std::vector<std::size_t>& windows)
{
    double stopped = -1;
    auto previous = bench.onu.on_stop;
    bench.onu.on_stop = [&bench, &stopped, previous, outage](double when) {
        if (previous) previous(when);
        stopped = when;
        bench.onu.restart_at(when + outage);
    };
    int position = static_cast<int>(bench.random.below(24));
    bench.onu.stop_at(bench.onu.last_frame().index + 2, position);
    while (stopped < 0 && !bench.timed_out()) bench.run_for(kBx / 4);
    bench.onu.on_stop = previous;

    std::printf("  clock stopped at %.4f us, half-UI position %d of the BX, for %.3f us\n", stopped * 1e-6, position,
                outage * 1e-6);
    windows.push_back(bench.checker.open_window(stopped - kLatency - 4 * kBx, true, "clock loss"));
    bench.disturb_card(stopped, "clock loss");
    bench.checker.expect_busy(stopped + 2 * kMicrosecond, stopped + outage + 20 * kMicrosecond);
    return stopped;
}

// The card comes back from a loss through HOLDOVER, RETURN and a calibration
// into RUN, ready and not busy, within the bound of the sequencer's times
bool check_return(Testbench& bench, const std::string& what, double back, std::vector<std::size_t>& windows,
                  uint32_t holdovers_low, uint32_t holdovers_high)
{
    std::size_t trail_start = bench.status_trail().size();
    double bound = return_bound(bench);
    double remaining = std::max(back + bound - bench.now(), kMicrosecond);
    std::printf("  %s: waiting up to %.1f us from the clock's return for a ready card\n", what.c_str(), bound * 1e-6);
    bool ready = bench.wait_ready(remaining, what);

    // States seen on the way, in order
    std::vector<uint32_t> states;
    for (std::size_t i = trail_start; i < bench.status_trail().size(); ++i) {
        uint32_t state = sequencer_state(bench.status_trail()[i].second);
        if (states.empty() || states.back() != state) states.push_back(state);
    }
    std::string seen;
    for (uint32_t state : states) seen += " " + std::to_string(state);
    std::printf("  %s: sequencer states seen%s\n", what.c_str(), seen.c_str());

    uint32_t status = 0;
    bench.expect(bench.read_register("STATUS", status), "STATUS read");
    if (!ready) {
        char text[320];
        std::snprintf(text, sizeof text,
                      "%s: the card is not back in RUN and ready within %.1f us of the clock's return, the bound of "
                      "the sequencer's state times, without host action; STATUS 0x%08x (state %u), states seen%s",
                      what.c_str(), bound * 1e-6, status, sequencer_state(status), seen.c_str());
        bench.expect(false, text);
        return false;
    }
    for (std::size_t window : windows) bench.checker.close_window(window, bench.now());
    windows.clear();
    std::printf("  %s: ready %.1f us after the clock's return, STATUS 0x%08x\n", what.c_str(),
                (bench.now() - back) * 1e-6, status);

    // HOLDOVER, then RETURN, then a calibration
    std::size_t at = 0;
    for (uint32_t step : {kStateHoldover, kStateReturn, kStateCal}) {
        while (at < states.size() && states[at] != step) ++at;
        if (at == states.size()) {
            bench.expect(false, what + ": no state " + std::to_string(step) +
                                    " on the way back (HOLDOVER 16, RETURN 17 and CAL 7 in turn); seen" + seen);
            break;
        }
    }

    // RUN with calibration finished and nothing left running
    bench.expect(sequencer_state(status) == kStateRun && (status >> 6 & 3) == 3 && !(status >> 5 & 1) &&
                     !(status >> 9 & 3),
                 what + ": STATUS 0x" + hex(status) +
                     " when ready, expected RUN, calibrated, crossing locked, no holdover, no calibration unit running");
    uint32_t card_status = 0;
    bench.expect(bench.read_register("CARD_STATUS", card_status), "CARD_STATUS read");
    bench.expect(card_status == 0, what + ": CARD_STATUS 0x" + hex(card_status) + " when ready, expected not busy");
    int leds = bench.bench.top().status_led;
    bench.expect((leds & 7) == 1, what + ": status_led 0x" + std::to_string(leds) +
                                      " when ready, expected calibrated and locked, no holdover, not busy");

    uint32_t holdovers = 0;
    bench.expect(bench.read_register("HOLDOVER_COUNT", holdovers), "HOLDOVER_COUNT read");
    std::printf("  %s: HOLDOVER_COUNT %u, status_led 0x%x\n", what.c_str(), holdovers, leds);
    bench.expect(holdovers >= holdovers_low && holdovers <= holdovers_high,
                 what + ": HOLDOVER_COUNT " + std::to_string(holdovers) + ", expected " +
                     std::to_string(holdovers_low) +
                     (holdovers_high > holdovers_low ? " to " + std::to_string(holdovers_high) : std::string()));
    return true;
}

// 5b: short losses of the recovered clock, in calibration and in RUN
void clock_glitch(Testbench& bench)
{
    double outage_cal = bench.options.number("cal_outage_ns", 2000) * 1e3;
    double repeat = bench.options.number("repeat_after_us", 0) * kMicrosecond;
    bool quiet = bench.options.number("monitor_quiet", 0) != 0;
    double measure = orbits(bench, "measure_orbits", 2);
    std::vector<std::size_t> windows;
    std::vector<LatencyStats> epochs;
    uint32_t holdovers = 0;

    // A loss some time into the first tx calibration
    if (bench.options.has("cal_loss_us")) {
        bench.set_started();
        double hold = bench.options.number("reset_hold_us", 0.5);
        std::printf("  power-on reset, released at %.3f us\n", hold);
        bench.power_on_reset(hold * kMicrosecond);
        if (!set_card_registers(bench)) return;
        if (!wait_state(bench, kStateCal, bench.options.number("ready_timeout_us", 4000) * kMicrosecond)) {
            bench.expect(false, "the sequencer never entered CAL in the bring-up");
            return;
        }
        double entered = bench.now();
        bench.run_for(bench.options.number("cal_loss_us", 20) * kMicrosecond);
        uint32_t status = 0;
        bench.expect(bench.read_register("STATUS", status) && sequencer_state(status) == kStateCal,
                     "the sequencer left CAL before the planned loss");
        std::printf("  CAL entered at %.3f us\n", entered * 1e-6);
        double stopped = stop_clock(bench, outage_cal, windows);
        if (!check_return(bench, "loss in CAL", stopped + outage_cal, windows, 1, 1)) return;
        holdovers = 1;
    } else if (!start_card(bench)) {
        return;
    }
    bench.checker.set_marker_codes(0xf800);

    double quiet_since = bench.now();
    uint32_t changes_before = 0;
    if (quiet) {
        bench.expect(bench.read_register("LATENCY_CHANGE_COUNT", changes_before), "LATENCY_CHANGE_COUNT read");
        check_monitor_quiet(bench, 0, quiet_since, "the bring-up");
    }
    bench.run_for(measure);
    report_epoch(bench, holdovers ? "after the loss in CAL" : "before the losses", epochs);

    // Losses in RUN, each one alone or followed by a second after the return
    std::string list = bench.options.text("outages_ns", "");
    int number = 0;
    for (std::size_t start = 0; start < list.size();) {
        std::size_t comma = list.find(',', start);
        if (comma == std::string::npos) comma = list.size();
        double outage = std::atof(list.substr(start, comma - start).c_str()) * 1e3;
        start = comma + 1;
        std::string what = "loss " + std::to_string(++number) + " in RUN";

        double back = stop_clock(bench, outage, windows) + outage;
        uint32_t low = holdovers + 1, high = holdovers + 1;
        if (repeat > 0) {
            bench.run_until(back + repeat);
            back = stop_clock(bench, outage, windows) + outage;
            what += " and its repeat";
            high = holdovers + 2;
        }
        if (!check_return(bench, what, back, windows, low, high)) return;
        bench.read_register("HOLDOVER_COUNT", holdovers);
        if (quiet) check_monitor_quiet(bench, changes_before, quiet_since, what);
        bench.run_for(measure);
        report_epoch(bench, "after " + what, epochs);
    }
    check_delivery(bench);
}

// 6: one point of the tx delay sweep, set by plusargs
void latency(Testbench& bench)
{
    if (!start_card(bench)) return;
    double span = orbits(bench, "orbits", 10);

    // A rescan that the testbench does not declare must be reported.
    if (bench.checker.planted("rescan")) {
        bench.run_traffic(span / 2);
        std::printf("  undeclared rescan of link 5 at %.3f us\n", bench.now() * 1e-6);
        bench.write_register("RESCAN", 1u << 5);
        span /= 2;
    }
    bench.run_traffic(span);
    check_delivery(bench);
}

// 7: return links with random phases and drift, busy during scan and tracking
void return_links(Testbench& bench)
{
    double span = orbits(bench, "orbits", 60);
    double bring_up = bench.started() ? 0 : bench.options.number("ready_timeout_us", 4000) * kMicrosecond;
    double begin = std::max(bench.now(), 10 * kMicrosecond);
    int placed = scatter_busy(bench, begin, begin + bring_up + span,
                              static_cast<int>(bench.options.number("bursts", 60)), 4, 60);
    std::printf("  %d busy bursts from %.3f us on\n", placed, begin * 1e-6);
    if (!start_card(bench)) return;

    std::vector<uint32_t> eyes_before;
    for (int link = 0; link < kLinks; ++link) {
        uint32_t eye = 0;
        bench.read_register("LINK" + std::to_string(link) + "_EYE", eye);
        eyes_before.push_back(eye);
    }
    bench.run_traffic(span / 2);

    // rescan two links in traffic
    uint32_t rescan = (1u << bench.random.below(kLinks)) | (1u << bench.random.below(kLinks));
    std::printf("  rescan of links 0x%04x at %.3f us\n", rescan, bench.now() * 1e-6);
    double rescan_at = bench.now();
    std::size_t rescan_id = bench.checker.disturb_links(static_cast<uint16_t>(rescan), rescan_at, "rescan");
    bench.expect(bench.write_register("RESCAN", rescan), "RESCAN write");
    bench.checker.end_disturbance(rescan_id, bench.now());
    uint32_t synced = 0;
    double limit = bench.now() + kResyncBound;
    while (bench.now() < limit && !bench.timed_out()) {
        bench.run_traffic(5 * kMicrosecond);
        if (bench.read_register("LINK_SYNC", synced) && synced == 0xffff) break;
    }
    std::printf("  links in SYNC 0x%04x at %.3f us, %.1f us after the rescan\n", synced, bench.now() * 1e-6,
                (bench.now() - rescan_at) * 1e-6);
    bench.expect(synced == 0xffff, "links not back in SYNC within " + std::to_string(kResyncBound * 1e-6) +
                                       " us of the rescan");

    // a return line held low drops its link out of SYNC, which makes the card busy
    int stuck = static_cast<int>(bench.random.below(kLinks));
    ReturnDriver& stuck_driver = *bench.returns[static_cast<std::size_t>(stuck)];
    double stuck_at = bench.now();
    double stuck_for = 2 * bench.orbit_time();
    std::size_t stuck_id = bench.checker.disturb_links(static_cast<uint16_t>(1u << stuck), stuck_at,
                                                       "return line held low");
    stuck_driver.set_stuck(0);

    // Delay the expected busy by the ignored gap frames still due, because the
    // card holds the busy of the TRACK's CRC frame through them and its loss rule skips them.
    int skipped = stuck_driver.frames_to_ignore();
    std::printf("  return link %d held low at %.3f us, %d ignored gap frames still due\n", stuck, stuck_at * 1e-6,
                skipped);
    bench.checker.expect_busy(stuck_at + (24 + skipped) * kBx + kLatency, stuck_at + stuck_for);
    bench.run_traffic(stuck_for);
    bench.returns[static_cast<std::size_t>(stuck)]->set_stuck(-1);
    double released_at = bench.now();
    bench.checker.end_disturbance(stuck_id, released_at);
    limit = bench.now() + kResyncBound;
    while (bench.now() < limit && !bench.timed_out()) {
        bench.run_traffic(5 * kMicrosecond);
        if (bench.read_register("LINK_SYNC", synced) && synced == 0xffff) break;
    }
    std::printf("  links in SYNC 0x%04x at %.3f us, %.1f us after the release\n", synced, bench.now() * 1e-6,
                (bench.now() - released_at) * 1e-6);
    bench.expect(synced == 0xffff, "return link " + std::to_string(stuck) + " not back in SYNC within " +
                                       std::to_string(kResyncBound * 1e-6) + " us of its release");
    bench.run_traffic(span / 2);

    for (int link = 0; link < kLinks; ++link) {
        uint32_t eye = 0;
        bench.read_register("LINK" + std::to_string(link) + "_EYE", eye);
        std::printf("  link %2d: drift %+7.1f ps, eye register 0x%08x, before 0x%08x\n", link,
                    bench.returns[static_cast<std::size_t>(link)]->drift_total(), eye,
                    eyes_before[static_cast<std::size_t>(link)]);
    }
    check_delivery(bench);
    bench.expect(bench.checker.totals().bound_checked > 0, "no code fell inside a front-end busy interval");
    std::printf("  worst reaction to a front-end busy: %.2f BX (bound 8 BX)\n", bench.checker.worst_reaction_bx());
}

// 8: front-end reset and new sub-time-frame settings with a future effective orbit
void timing_settings(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.run_traffic(20 * bench.orbit_time());

    // front-ends forget their orbit
    std::vector<int> reset_links = {static_cast<int>(bench.random.below(8)), 8 + static_cast<int>(bench.random.below(8))};
    double reset_at = bench.now();
    for (int link : reset_links) {
        std::printf("  front-end %d reset at %.3f us\n", link, reset_at * 1e-6);
        bench.front_ends[static_cast<std::size_t>(link)]->reset();
    }
    bench.run_traffic(4 * bench.orbit_time());

    // announce new settings that take effect a few orbits on
    uint32_t orbit = bench.onu.last_frame().orbit;
    ttc::TimingSettings next;
    next.effective_orbit = orbit + static_cast<uint32_t>(bench.options.number("effective_in", 12));
    next.hbf_length = static_cast<uint8_t>(bench.options.number("new_hbf_length", 3));
    next.hbf_per_stf = static_cast<uint16_t>(bench.options.number("new_hbf_per_stf", 2));
    bench.generator.schedule_settings(orbit + 2, next);
    std::printf("  settings E=%u, %u orbits per heartbeat frame, %u frames per sub-time frame announced from orbit %u\n",
                next.effective_orbit, next.hbf_length, next.hbf_per_stf, orbit + 2);
    bench.run_traffic(std::max(orbits(bench, "orbits", 40),
                           (bench.options.number("effective_in", 12) + 10) * bench.orbit_time()));

    // TIMING messages after E carry the new settings
    int after = 0;
    for (const auto& message : bench.front_ends[0]->timing_messages()) {
        if (message.orbit < next.effective_orbit) continue;
        ++after;
        bench.expect(message.hbf_length == next.hbf_length && message.hbf_per_stf == next.hbf_per_stf,
                     "TIMING at orbit " + std::to_string(message.orbit) + " without the new settings");
    }
    bench.expect(after > 4, "too few TIMING messages after the effective orbit");

    // acknowledges of the reset front-ends match by orbit again
    int full = 0;
    for (const auto& seen : bench.checker.reports()) {
        if (seen.when < reset_at + 8 * bench.orbit_time()) continue;
        bool all = true;
        for (int link : reset_links)
            if (!(seen.report.ack_mask >> link & 1)) all = false;
        if (all) ++full;
    }
    std::printf("  %d REPORTs after the front-end resets acknowledge the reset links\n", full);
    bench.expect(full >= 2, "REPORTs after the front-end reset lack its acknowledge");

    // A new tracking interval in traffic, taken by every front-end and followed by every link
    if (bench.options.has("new_track_interval")) {
        int before = bench.track_interval();
        int after = static_cast<int>(bench.options.number("new_track_interval", before));
        for (int code : {after, before}) {
            std::printf("  TRACK_INTERVAL %d at %.3f us\n", code, bench.now() * 1e-6);
            bench.expect(bench.write_register("TRACK_INTERVAL", static_cast<uint32_t>(code)), "TRACK_INTERVAL write");

            // Wait for the next TIMING message and for the new schedule to be taken up and kept
            double settle = bench.orbit_time() + 4 * ttc::track_interval_frames(std::max(code, before)) * kBx;
            bench.run_traffic(settle);
            int taken = 0;
            uint32_t untracked = 0;
            for (int link = 0; link < kLinks; ++link) {
                taken += bench.front_ends[static_cast<std::size_t>(link)]->track_interval() == code;
                uint32_t state = 0;
                bench.expect(bench.read_register("LINK" + std::to_string(link) + "_STATE", state),
                             "LINK_STATE read");
                if (state >> 4 & 1) untracked |= 1u << link;
            }
            std::printf("  %d front-ends on interval code %d, untracked links 0x%04x\n", taken, code, untracked);
            bench.expect(taken == kLinks, "front-ends did not take the new tracking interval");
            bench.expect(untracked == 0, "links untracked after a change of the tracking interval");
        }
    }
    check_delivery(bench);
}

// 9: downlink data lost while the recovered clock runs
void downlink_loss(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.run_for(4 * bench.orbit_time());
    if (bench.checker.planted("busy_span")) bench.checker.expect_busy(bench.now(), bench.now() + 2 * bench.orbit_time());
    double outage = orbits(bench, "outage_orbits", 3);

    struct Fault {
        const char* name;
        std::function<void()> start;
        std::function<void()> stop;
    };
    std::vector<Fault> faults = {
        {"lane 0 stuck at 0", [&] { bench.generator.set_lane_stuck(0, 0); }, [&] { bench.generator.set_lane_stuck(0, -1); }},
        {"lane 1 stuck at 1", [&] { bench.generator.set_lane_stuck(1, 1); }, [&] { bench.generator.set_lane_stuck(1, -1); }},
        {"error burst", [&] { bench.generator.set_bit_error_rate(0.05, bench.random.next()); },
         [&] { bench.generator.set_bit_error_rate(0, 1); }},
    };
    for (const Fault& fault : faults) {
        double begin = bench.now();
        std::printf("  %s from %.3f us for %.1f us\n", fault.name, begin * 1e-6, outage * 1e-6);
        std::size_t window = bench.checker.open_window(begin - kLatency - 2 * kBx, true, fault.name);
        fault.start();
        bench.run_for(outage);
        fault.stop();
        double end = bench.now();

        // busy from a few frames into the loss until the downlink is back
        if (std::string(fault.name) != "error burst")
            bench.checker.expect_busy(begin + kLatency + 24 * kBx, end + kLatency);
        bool ready = bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * kMicrosecond, fault.name);
        if (!ready) return;
        bench.checker.close_window(window, bench.now());
        bench.run_for(4 * bench.orbit_time());
    }
    check_delivery(bench);
}

// 10: field load through the flash updater, with faults, ending in a reconfiguration

constexpr uint32_t kUnlockKey = 0x4c4f4144;
constexpr uint32_t kBootKey = 0x424f4f54;
constexpr uint32_t kSlotEnd = 0x400000;
constexpr uint32_t kGoldenAddress = 0x800000;
constexpr uint32_t kGoldenIdentifier = 0x00000001;
constexpr uint32_t kOldIdentifier = 0x00000002;
constexpr uint32_t kNewIdentifier = 0x00000003;

struct FieldLoad {
    Testbench& bench;
    std::vector<uint8_t> image;      // what the field load writes
    std::vector<uint8_t> old_image;  // in the update slot at power-up, when the case says so
    std::vector<uint8_t> upper_half;
    uint32_t identity = 0;           // IMAGE_ID of the simulated build

    // A fault planted in one command of the procedure
    struct Cut {
        std::string kind;            // power or ctrl
        std::string command;         // erase or program
        uint32_t page = 0;
        bool in_transfer = false;
        double fraction = 0.5;
        bool done = false;
    } cut;
    bool flip_pending = false;
    int flipped = -1;

    // The updater's registers through the tap, or through the register protocol
    bool ethernet = false;
    uint8_t last_status = 0;

    explicit FieldLoad(Testbench& test) : bench(test) {}

    uint32_t pages() const { return static_cast<uint32_t>((image.size() + SpiFlash::kPage - 1) / SpiFlash::kPage); }

    // One datagram of register accesses, each answered as a tap access with its status kept
    std::vector<RegisterPort::Result> exchange(const std::vector<protocol::Request>& requests,
                                               std::vector<uint8_t>* statuses = nullptr)
    {
        // A page of 64 accesses outlasts the default retry timeout, and no reply is lost here, so the
        // host waits longer than the shortened repeat lifetime
        HostEndpoint& host = bench.endpoint(0);
        HostSettings patient;
        patient.retry_timeout = 1000 * kMicrosecond;
        patient.give_up = 4000 * kMicrosecond;
        host.set_settings(patient);
        const DatagramResult* reply = bench.exchange(host, requests);
        bool answered = reply && reply->done && !reply->gave_up && reply->header == 0 &&
                        reply->reply.replies.size() == requests.size();
        bench.expect(answered, "no ACCEPTED reply to a datagram of " + std::to_string(requests.size()) +
                                   " updater accesses");
        std::vector<RegisterPort::Result> results(requests.size());
        if (statuses) statuses->assign(requests.size(), 0xff);
        for (std::size_t i = 0; i < requests.size(); ++i) {
            results[i].start = reply ? reply->first_sent : bench.now();
            results[i].end = reply ? reply->answered : bench.now();
            if (!answered) continue;
            const protocol::Reply& one = reply->reply.replies[i];
            results[i].done = true;
            results[i].error = one.status != 0;
            results[i].data = one.data.empty() ? 0 : one.data[0];
            last_status = one.status;
            if (statuses) (*statuses)[i] = one.status;
        }
        return results;
    }

    RegisterPort::Result access(bool write, const std::string& name, uint32_t value = 0, uint32_t offset = 0)
    {
        uint32_t address = bench.register_address(name) + offset;
        if (!ethernet) return bench.access(write, address, value);
        return exchange({write ? protocol::reg_write(address, value) : protocol::reg_read(address)})[0];
    }

    bool accepted(const std::string& name, uint32_t value, uint32_t offset = 0)
    {
        RegisterPort::Result result = access(true, name, value, offset);
        return result.done && !result.error;
    }

    // Over Ethernet a refusal is the status REFUSED, not a time-out
    bool refused(const std::string& name, uint32_t value)
    {
        RegisterPort::Result result = access(true, name, value);
        return result.done && result.error && (!ethernet || last_status == 5);
    }

    // Wait for the eth domains to leave the reset of the last configuration, then for the quarantine
    void wait_ethernet(double since)
    {
        ResetWatch* watch = bench.reset_watch("eth_tx");
        double limit = bench.now() + 1000 * kMicrosecond;
        while (watch && watch->valid() && (watch->asserted() || watch->last_release() < since) &&
               bench.now() < limit && !bench.timed_out())
            bench.run_for(kMicrosecond);
        bench.expect(watch && watch->valid() && !watch->asserted() && watch->last_release() >= since,
                     "the eth_tx domain did not leave reset within 1 ms");
        bench.eth_wait_quarantine();
    }

    // The updater answers REG_READ over Ethernet as it answers the tap
    bool reachable_over_ethernet()
    {
        wait_ethernet(bench.boots.empty() ? 0 : bench.boots.back().when);
        const char* names[] = {"FLASH_ADDRESS", "FLASH_STATUS", "FLASH_LENGTH", "FLASH_EXPECTED_CRC",
                               "FLASH_CRC", "IMAGE_ID", "FLASH_BUFFER"};
        std::vector<protocol::Request> reads;
        std::vector<std::string> labels;
        std::vector<uint32_t> tap;
        for (const char* name : names) {
            for (uint32_t offset : {0u, 63u}) {
                if (offset != 0 && std::string(name) != "FLASH_BUFFER") continue;
                uint32_t address = bench.register_address(name) + offset;
                RegisterPort::Result direct = bench.access(false, address, 0);
                bench.expect(direct.done && !direct.error, std::string(name) + " read through the tap");
                reads.push_back(protocol::reg_read(address));
                tap.push_back(direct.data);
                char label[64];
                std::snprintf(label, sizeof label, "%s%s (0x%04x)", name, offset ? " word 63" : "", address);
                labels.push_back(label);
            }
        }
        std::vector<uint8_t> statuses;
        std::vector<RegisterPort::Result> results = exchange(reads, &statuses);
        bool reached = true;
        for (std::size_t i = 0; i < reads.size(); ++i) {
            std::printf("  REG_READ of %s over Ethernet: %s, 0x%08x; through the tap 0x%08x\n", labels[i].c_str(),
                        statuses[i] < 6 ? protocol::status_name(statuses[i]) : "no reply", results[i].data, tap[i]);
            if (statuses[i] != 0) {
                reached = false;
                bench.expect(false, "REG_READ of " + labels[i] + " over Ethernet ended " +
                                        (statuses[i] < 6 ? protocol::status_name(statuses[i]) : "without a reply") +
                                        ", expected OK: the flash updater is reached through card registers at "
                                        "0x0500 (register protocol, Field load)");
            } else if (results[i].data != tap[i]) {
                bench.expect(false, "REG_READ of " + labels[i] + " over Ethernet read " + hex32(results[i].data) +
                                        ", the tap " + hex32(tap[i]));
            }
        }
        return reached;
    }

    static std::string hex32(uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "0x%08x", value);
        return text;
    }

    // Bytes of one page of the image as FLASH_BUFFER words
    std::vector<uint32_t> page_words(uint32_t page) const
    {
        std::vector<uint32_t> words(64, 0);
        for (uint32_t word = 0; word < 64; ++word)
            for (uint32_t byte = 0; byte < 4; ++byte) {
                std::size_t at = page * SpiFlash::kPage + word * 4 + byte;
                words[word] = words[word] << 8 | (at < image.size() ? image[at] : 0xff);
            }
        return words;
    }

    // Fill FLASH_BUFFER, in one datagram over Ethernet
    bool fill_buffer(const std::vector<uint32_t>& words)
    {
        bool filled = true;
        if (ethernet) {
            std::vector<protocol::Request> writes;
            for (uint32_t word = 0; word < 64; ++word)
                writes.push_back(protocol::reg_write(bench.register_address("FLASH_BUFFER") + word, words[word]));
            for (const RegisterPort::Result& result : exchange(writes)) filled &= result.done && !result.error;
            return filled;
        }
        for (uint32_t word = 0; word < 64; ++word) filled &= accepted("FLASH_BUFFER", words[word], word);
        return filled;
    }

    // Read FLASH_BUFFER, in one datagram over Ethernet
    std::vector<RegisterPort::Result> read_buffer()
    {
        if (ethernet) {
            std::vector<protocol::Request> reads;
            for (uint32_t word = 0; word < 64; ++word)
                reads.push_back(protocol::reg_read(bench.register_address("FLASH_BUFFER") + word));
            return exchange(reads);
        }
        std::vector<RegisterPort::Result> results;
        for (uint32_t word = 0; word < 64; ++word) results.push_back(access(false, "FLASH_BUFFER", 0, word));
        return results;
    }

    uint32_t status()
    {
        RegisterPort::Result result = access(false, "FLASH_STATUS");
        bench.expect(result.done && !result.error, "FLASH_STATUS read");
        return result.data;
    }

    // Poll FLASH_STATUS until busy clears
    bool wait_idle(double timeout, uint32_t& value)
    {
        double limit = bench.now() + timeout;
        do {
            value = status();
            if (!(value & 1)) return true;
            bench.run_for(0.5 * kMicrosecond);
        } while (bench.now() < limit && !bench.timed_out());
        return false;
    }

    // An erase may also wait for a program that a reset left running in the flash.
    double erase_timeout() const
    {
        const FlashTiming& timing = bench.flash.flash.timing();
        return 2 * (timing.sector_erase + timing.page_program) / timing.scale + 100 * kMicrosecond;
    }

    double program_timeout() const
    {
        const FlashTiming& timing = bench.flash.flash.timing();
        return 2 * timing.page_program / timing.scale + 400 * kMicrosecond;
    }

    // Build the flash as the board leaves the factory
    void build_flash()
    {
        // Two pages hold the lead of 0xFF, the header and a short body.
        int requested = static_cast<int>(bench.options.number("image_pages", 3));
        bench.expect(requested >= 2, "image_pages must be 2 or more");
        std::size_t size = static_cast<std::size_t>(std::max(requested, 2)) * SpiFlash::kPage - 40;
        uint64_t seed = static_cast<uint64_t>(bench.options.number("seed", 1));
        image = ttc_image(kNewIdentifier, size, seed * 31 + 1);
        old_image = ttc_image(kOldIdentifier, size + 300, seed * 31 + 2);
        SpiFlash& flash = bench.flash.flash;
        flash.load(kGoldenAddress, ttc_image(kGoldenIdentifier, size + 100, seed * 31 + 3));
        flash.load(SpiFlash::kSize - 256, make_jump_command(kGoldenAddress));
        if (bench.options.text("initial", "erased") == "update") flash.load(0, old_image);

        // BP = 110 with TB = 0 protects the upper half, and SRWD with WP# low holds it
        flash.set_protection(0x80 | 0x18);
        upper_half.assign(flash.memory().begin() + kGoldenAddress, flash.memory().end());
        std::printf("  flash: golden image 0x%08x at 0x%06x, jump command at 0xffff00, update slot %s; "
                    "update image of %zu bytes (%u pages)\n",
                    kGoldenIdentifier, kGoldenAddress,
                    bench.options.text("initial", "erased") == "update" ? "holding image 0x00000002" : "erased",
                    image.size(), pages());
    }

    static std::vector<uint8_t> ttc_image(uint32_t identifier, std::size_t size, uint64_t seed)
    {
        return make_test_image(identifier, size - 282, seed);
    }

    bool holds(const std::vector<uint8_t>& bytes) const
    {
        const std::vector<uint8_t>& memory = bench.flash.flash.memory();
        return std::equal(bytes.begin(), bytes.end(), memory.begin());
    }

    // Which image the flash's contents must load
    uint32_t expected_boot() const
    {
        if (holds(image)) return kNewIdentifier;
        if (holds(old_image)) return kOldIdentifier;
        return kGoldenIdentifier;
    }

    void check_boot(uint32_t identifier, const std::string& when)
    {
        if (bench.boots.empty()) {
            bench.expect(false, "no configuration " + when);
            return;
        }
        const BootResult& boot = bench.boots.back();
        bool golden = identifier == kGoldenIdentifier;
        if (bench.checker.planted("boot_choice")) golden = !golden;
        char text[200];
        std::snprintf(text, sizeof text, "%s: the configuration engine loaded %s 0x%08x, expected %s 0x%08x", when.c_str(),
                      boot.loaded ? (boot.golden ? "golden image" : "image") : "nothing", boot.identifier,
                      golden ? "golden image" : "image", identifier);
        bench.expect(boot.loaded && boot.golden == golden && boot.identifier == identifier, text);
    }

    // The ctrl domain answers again after a restart
    bool restart(const std::string& reason)
    {
        if (!bench.configured()) {
            bench.expect(false, "the card is not configured after " + reason);
            return false;
        }
        if (!set_card_registers(bench)) return false;
        if (ethernet) wait_ethernet(bench.boots.empty() ? 0 : bench.boots.back().when);
        RegisterPort::Result id = access(false, "IMAGE_ID");
        uint32_t value = status();
        std::printf("  after %s: IMAGE_ID 0x%08x, FLASH_STATUS 0x%x\n", reason.c_str(), id.data, value);
        bench.expect(id.done && !id.error && id.data == identity,
                     "IMAGE_ID after " + reason + " reads " + std::to_string(id.data) + ", the build has " +
                         std::to_string(identity));
        uint32_t golden_bit = static_cast<uint32_t>(bench.options.number("golden_build", 0)) << 3;
        bench.expect(value == golden_bit, "FLASH_STATUS 0x" + std::to_string(value) + " after " + reason +
                                              ", expected only the golden bit of the build");
        return true;
    }

    // Refusals before any erase or program reaches the flash
    void guards()
    {
        std::size_t instructions = bench.flash.flash.log().size();
        uint32_t value = status();
        bench.expect((value & 7) == 0, "FLASH_STATUS 0x" + std::to_string(value) + " at start, expected idle, locked, not verified");

        // locked
        bench.expect(accepted("FLASH_ADDRESS", 0), "FLASH_ADDRESS write");
        bench.expect(refused("FLASH_COMMAND", 1), "erase while locked not refused");
        bench.expect(refused("FLASH_COMMAND", 2), "program while locked not refused");
        bench.expect(refused("RECONFIGURE", kBootKey), "RECONFIGURE while locked not refused");
        bench.expect(accepted("FLASH_KEY", kUnlockKey + 1), "FLASH_KEY write");
        bench.expect(!(status() & 2), "a wrong key unlocked the updater");

        // unlocked, nothing verified
        bench.expect(accepted("FLASH_KEY", kUnlockKey), "FLASH_KEY write");
        bench.expect((status() & 2) != 0, "the key did not unlock the updater");
        bench.expect(refused("RECONFIGURE", kBootKey), "RECONFIGURE without a verified image not refused");

        // outside the update slot or off the sector and page grid
        struct Aim {
            uint32_t address;
            uint32_t command;
            const char* what;
        };
        const Aim aims[] = {
            {kGoldenAddress, 1, "erase of the golden slot"},
            {kGoldenAddress, 2, "program of the golden slot"},
            {0xffff00, 2, "program of the jump command"},
            {0xff0000, 1, "erase of the jump command's sector"},
            {kSlotEnd, 1, "erase of the first spare sector"},
            {kSlotEnd - 256, 1, "erase of an address off the sector grid"},
            {0x001000, 1, "erase off the sector grid"},
            {0x000080, 2, "program off the page grid"},
            {0x000080, 3, "read off the page grid"},
        };
        for (const Aim& aim : aims) {
            bench.expect(accepted("FLASH_ADDRESS", aim.address), "FLASH_ADDRESS write");
            bool refusal = refused("FLASH_COMMAND", aim.command);
            if (bench.checker.planted("guard") && aim.address == kGoldenAddress) refusal = !refusal;
            bench.expect(refusal, std::string(aim.what) + " not refused");
        }
        bench.expect(accepted("FLASH_LENGTH", 0), "FLASH_LENGTH write of 0");
        bench.expect(refused("FLASH_COMMAND", 4), "verify of length 0 not refused");
        bench.expect(refused("FLASH_LENGTH", kSlotEnd + 1), "FLASH_LENGTH of 4,194,305 not refused");
        bench.expect(accepted("FLASH_ADDRESS", 0), "FLASH_ADDRESS write");
        bench.expect(refused("FLASH_COMMAND", 5), "FLASH_COMMAND 5 not refused");

        std::size_t sent = bench.flash.flash.log().size() - instructions;
        std::printf("  guards checked at %.3f us, %zu flash instructions sent meanwhile\n", bench.now() * 1e-6, sent);
        bench.expect(sent == 0, std::to_string(sent) + " flash instructions sent by refused commands");
    }

    // Run to the planted point of a command just accepted, and strike
    bool strike_if_due(const std::string& command, uint32_t page)
    {
        if (cut.kind.empty() || cut.done || cut.command != command || cut.page != page) return false;
        cut.done = true;
        double accepted_at = bench.now();
        double target;
        if (cut.in_transfer) {
            double bits = command == "erase" ? 40 : 2088;
            target = accepted_at + cut.fraction * bits * 80000;
        } else {
            double limit = bench.now() + 400 * kMicrosecond;
            while (bench.flash.flash.busy_since() <= accepted_at && bench.now() < limit && !bench.timed_out())
                bench.run_for(0.1 * kMicrosecond);
            double begin = bench.flash.flash.busy_since();
            double end = bench.flash.flash.busy_until();
            bench.expect(begin > accepted_at, "the flash never started the " + command);
            target = begin + cut.fraction * (end - begin);
        }
        bench.run_until(target);
        std::printf("  %s cut at %.3f us, %s the %s%s, %.0f%% through\n", cut.kind.c_str(), bench.now() * 1e-6,
                    cut.in_transfer ? "while sending" : "while the flash runs", command.c_str(),
                    command == "program" ? (" of page " + std::to_string(page)).c_str() : "", cut.fraction * 100);

        if (cut.kind == "power") {
            bench.power_cycle(bench.options.number("off_us", 10) * kMicrosecond);
            uint32_t expected = expected_boot();
            check_boot(expected, "power-up after the cut");
            return true;
        }

        // A ctrl reset cuts the instruction on the wire, which the flash then ignores.
        ResetWatch* watch = bench.reset_watch("ctrl");
        uint64_t releases = watch ? watch->releases() : 0;
        bench.excuse_flash_until(bench.now() + 20 * kMicrosecond);
        RegisterPort::Result reset = bench.access(true, bench.register_address("SOFT_RESET"), 4);
        bench.expect(reset.done && !reset.error, "SOFT_RESET write for ctrl");
        double limit = bench.now() + 20 * kMicrosecond;
        while (watch && watch->releases() == releases && bench.now() < limit && !bench.timed_out())
            bench.bench.run_until(static_cast<Time>(bench.now() + 2000));
        bench.expect(watch && watch->releases() > releases, "ctrl reset never released within 20 us");
        bench.excuse_flash_until(bench.now());
        uint32_t value = status();
        std::printf("  ctrl reset released at %.3f us, FLASH_STATUS 0x%x\n", bench.now() * 1e-6, value);
        bench.expect((value & 7) == 0, "FLASH_STATUS 0x" + std::to_string(value) + " after a ctrl reset, expected idle, locked, not verified");
        bench.expect(refused("FLASH_COMMAND", 1), "erase after a ctrl reset not refused, though the key was cleared");
        return true;
    }

    // One run of the procedure; false when a planted cut ended it
    bool procedure(bool& verified)
    {
        verified = false;
        uint32_t value = 0;
        bench.expect(accepted("FLASH_KEY", kUnlockKey), "FLASH_KEY write");

        // erase the sectors the image needs
        uint32_t sectors = static_cast<uint32_t>((image.size() + SpiFlash::kSector - 1) / SpiFlash::kSector);
        for (uint32_t sector = 0; sector < sectors; ++sector) {
            bench.expect(accepted("FLASH_ADDRESS", sector * SpiFlash::kSector), "FLASH_ADDRESS write");
            bench.expect(accepted("FLASH_COMMAND", 1), "erase of sector " + std::to_string(sector) + " refused");
            if (strike_if_due("erase", sector)) return false;
            bench.expect(wait_idle(erase_timeout(), value), "erase still busy after its time-out");
            bench.expect(!(value & 4), "verified flag set after an erase");
        }
        std::printf("  %u sectors erased at %.3f us\n", sectors, bench.now() * 1e-6);

        // program page by page through the buffer
        for (uint32_t page = 0; page < pages(); ++page) {
            bench.expect(fill_buffer(page_words(page)), "FLASH_BUFFER write of page " + std::to_string(page) + " refused");
            bench.expect(accepted("FLASH_ADDRESS", page * SpiFlash::kPage), "FLASH_ADDRESS write");
            bench.expect(accepted("FLASH_COMMAND", 2), "program of page " + std::to_string(page) + " refused");
            if (strike_if_due("program", page)) return false;
            bench.expect(wait_idle(program_timeout(), value), "program still busy after its time-out");
        }
        std::printf("  %u pages programmed at %.3f us\n", pages(), bench.now() * 1e-6);

        // a weak cell, seen by the read-back and the verify
        flipped = -1;
        if (flip_pending) {
            flip_pending = false;
            flipped = static_cast<int>(bench.random.below(static_cast<uint32_t>(image.size())));
            int bit = static_cast<int>(bench.random.below(8));
            bench.flash.flash.flip_bit(static_cast<uint32_t>(flipped), bit);
            std::printf("  bit %d of byte 0x%06x flipped in the flash\n", bit, flipped);
        }

        // read every page back
        int differing = 0;
        int first_difference = -1;
        for (uint32_t page = 0; page < pages(); ++page) {
            bench.expect(accepted("FLASH_ADDRESS", page * SpiFlash::kPage), "FLASH_ADDRESS write");
            bench.expect(accepted("FLASH_COMMAND", 3), "read of page " + std::to_string(page) + " refused");
            bench.expect(wait_idle(program_timeout(), value), "read still busy after its time-out");
            std::vector<RegisterPort::Result> buffer = read_buffer();
            for (uint32_t word = 0; word < 64; ++word) {
                const RegisterPort::Result& read = buffer[word];
                for (uint32_t byte = 0; byte < 4; ++byte) {
                    std::size_t at = page * SpiFlash::kPage + word * 4 + byte;
                    uint8_t wanted = at < image.size() ? image[at] : 0xff;
                    if (static_cast<uint8_t>(read.data >> (24 - 8 * byte)) != wanted || !read.done || read.error) {
                        ++differing;
                        if (first_difference < 0) first_difference = static_cast<int>(at);
                    }
                }
            }
        }
        if (first_difference >= 0)
            std::printf("  read back at %.3f us: %d bytes differ, first at 0x%06x\n", bench.now() * 1e-6, differing,
                        first_difference);
        else
            std::printf("  read back at %.3f us: no byte differs\n", bench.now() * 1e-6);
        if (flipped >= 0)
            bench.expect(differing == 1 && first_difference == flipped, "the read-back did not show the flipped bit alone");
        else
            bench.expect(differing == 0, std::to_string(differing) + " bytes read back differ from the image");

        verified = verify();
        if (flipped >= 0) {
            bench.expect(!verified, "verify passed an image with a flipped bit");
            bench.expect(refused("RECONFIGURE", kBootKey), "RECONFIGURE after a failed verify not refused");
        } else {
            bench.expect(verified, "verify of a good image did not set the verified flag");
        }
        return true;
    }

    // Verify with the host's CRC, checking the card's CRC against the flash contents
    bool verify()
    {
        uint32_t expected = ~crc32_ieee(image.data(), image.size());
        uint32_t held = ~crc32_ieee(bench.flash.flash.memory().data(), image.size());
        bench.expect(accepted("FLASH_LENGTH", static_cast<uint32_t>(image.size())), "FLASH_LENGTH write");
        bench.expect(accepted("FLASH_EXPECTED_CRC", expected), "FLASH_EXPECTED_CRC write");
        bench.expect(accepted("FLASH_COMMAND", 4), "verify refused");
        uint32_t value = 0;
        double timeout = image.size() * 8 * 0.08 * kMicrosecond + 100 * kMicrosecond;
        bench.expect(wait_idle(timeout, value), "verify still busy after its time-out");
        RegisterPort::Result crc = access(false, "FLASH_CRC");
        bool flag = (status() & 4) != 0;
        std::printf("  verify at %.3f us: FLASH_CRC 0x%08x, flash holds 0x%08x, host expects 0x%08x, verified %d\n",
                    bench.now() * 1e-6, crc.data, held, expected, flag);
        bench.expect(crc.done && !crc.error && crc.data == held, "FLASH_CRC differs from the CRC-32 of the flash contents");
        bench.expect(flag == (held == expected), "the verified flag does not follow the comparison");
        return flag;
    }

    // RECONFIGURE, PROGRAMN after 1 ms, and the configuration that follows
    bool reconfigure(uint32_t identifier)
    {
        bench.expect(refused("RECONFIGURE", kBootKey + 1), "RECONFIGURE with a wrong value not refused");
        std::size_t pulls = bench.programn_times.size();
        std::size_t boots = bench.boots.size();
        bench.expect_programn(true);
        RegisterPort::Result result = access(true, "RECONFIGURE", kBootKey);
        bench.expect(result.done && !result.error, "RECONFIGURE refused after a good verify");
        if (!result.done || result.error) {
            bench.expect_programn(false);
            return false;
        }
        // Over Ethernet the write runs between the datagram's departure and its reply
        double accepted_at = result.end;
        double earliest = ethernet ? result.start : result.end;
        std::printf("  RECONFIGURE accepted at %.3f us\n", accepted_at * 1e-6);

        // The links drain for 320 ns before PROGRAMN falls, so the stop is
        // declared before the drain and not when PROGRAMN is seen
        double drain_at = earliest + 999 * kMicrosecond;
        while (bench.programn_times.size() == pulls && bench.now() < drain_at && !bench.timed_out())
            bench.run_for(std::min(10 * kMicrosecond, drain_at - bench.now()));
        bench.open_stop_window(bench.now(), "links drain before PROGRAMN");

        double limit = accepted_at + 1500 * kMicrosecond;
        while (bench.programn_times.size() == pulls && bench.now() < limit && !bench.timed_out())
            bench.run_for(10 * kMicrosecond);
        if (bench.programn_times.size() == pulls) {
            bench.expect(false, "PROGRAMN not pulled low within 1.5 ms of RECONFIGURE");
            return false;
        }
        double delay = bench.programn_times[pulls] - accepted_at;
        double longest = bench.programn_times[pulls] - earliest;
        std::printf("  PROGRAMN low %.1f us after RECONFIGURE\n", delay * 1e-6);
        bench.expect(longest >= 999 * kMicrosecond && delay <= 1010 * kMicrosecond,
                     "PROGRAMN low " + std::to_string(delay * 1e-6) + " us after RECONFIGURE, not 1 ms");
        limit = bench.now() + 200 * kMicrosecond;
        while (bench.boots.size() == boots && bench.now() < limit && !bench.timed_out()) bench.run_for(2 * kMicrosecond);
        check_boot(identifier, "reconfiguration");
        return true;
    }

    void check_contents()
    {
        const std::vector<uint8_t>& memory = bench.flash.flash.memory();
        bool upper = std::equal(upper_half.begin(), upper_half.end(), memory.begin() + kGoldenAddress);
        std::printf("  flash contents: update slot %s the image, upper half %s\n", holds(image) ? "holds" : "does not hold",
                    upper ? "unchanged" : "CHANGED");
        bench.expect(upper, "the golden image or the jump command changed");
    }
};

void field_load(Testbench& bench)
{
    if (!bench.flash.attached()) {
        bench.expect(false, "flash pins not found:" + bench.flash.missing());
        return;
    }
    FieldLoad load(bench);
    load.ethernet = bench.options.text("registers", "tap") == "ethernet";
    load.build_flash();
    bool traffic = bench.options.number("traffic", 0) != 0;
    bench.set_started();
    bench.allow_configuration(bench.options.number("config_us", 20) * kMicrosecond);

    // A clock pulse outside chip select, from 300 us on at the first idle moment
    if (bench.checker.planted("flash_clock")) {
        auto done = std::make_shared<bool>(false);
        for (int step = 0; step < 400; ++step) {
            bench.bench.at(static_cast<Time>((300 + step) * kMicrosecond), [&bench, done] {
                if (*done || !bench.bench.top().flash_cs_n) return;
                *done = true;
                std::printf("  planted clock pulse outside chip select at %.3f us\n", bench.now() * 1e-6);
                bench.flash.flash.pins(bench.now(), 1, 1, 0, 0, 1);
                bench.flash.flash.pins(bench.now() + 20000, 1, 0, 0, 0, 1);
            });
        }
    }

    // power-up: the configuration engine loads before the card runs
    std::printf("  power-up from the flash\n");
    bench.run_for(0.5 * kMicrosecond);
    bench.run_for(bench.options.number("config_us", 20) * kMicrosecond);
    bench.card_start();
    load.check_boot(bench.options.text("initial", "erased") == "update" ? kOldIdentifier : kGoldenIdentifier, "power-up");
    if (!set_card_registers(bench)) return;
    if (load.ethernet) {
        std::printf("  updater registers over Ethernet\n");
        if (!load.reachable_over_ethernet()) return;
    }
    RegisterPort::Result id = load.access(false, "IMAGE_ID");
    bench.expect(id.done && !id.error, "IMAGE_ID read");
    load.identity = id.data;
    std::printf("  IMAGE_ID 0x%08x\n", load.identity);
    bench.expect(load.access(true, "IMAGE_ID", 1).error, "IMAGE_ID write not refused");

    load.guards();

    // the planted fault, at a random point of its command
    std::string fault = bench.options.text("fault", "none");
    int cuts = static_cast<int>(bench.options.number("cuts", 1));
    if (fault != "power_erase" && fault != "power_program" && fault != "ctrl_reset") cuts = 0;
    load.flip_pending = fault == "bit_error";
    int rounds = cuts + (load.flip_pending ? 2 : 1);
    bool verified = false;
    for (int round = 0; round < rounds && !bench.timed_out(); ++round) {
        load.cut = FieldLoad::Cut();
        if (round < cuts) {
            load.cut.kind = fault == "ctrl_reset" ? "ctrl" : "power";
            load.cut.command = fault == "power_erase" ? "erase" : "program";
            // Page 0 holds only the lead of 0xFF, so a cut there would change nothing.
            load.cut.page = load.cut.command == "erase" ? 0 : 1 + bench.random.below(load.pages() - 1);
            std::string point = bench.options.text("point", "any");
            load.cut.in_transfer = point == "transfer" || (point == "any" && bench.random.chance(0.5));
            load.cut.fraction = 0.05 + 0.9 * bench.random.uniform();
        }
        std::printf("== field load %d at %.3f us%s\n", round + 1, bench.now() * 1e-6,
                    round < cuts ? (", " + load.cut.kind + " cut planted in the " + load.cut.command).c_str() : "");

        // A power cut reconfigures the card, and a ctrl reset clears the updater.
        if (!load.procedure(verified)) {
            if (load.cut.kind == "power" && !load.restart("the power cut")) return;
            continue;
        }
        if (load.flipped >= 0) {
            if (bench.options.number("recover", 1) == 0) {
                load.check_contents();
                return;
            }
            continue;
        }
        break;
    }
    if (!verified) {
        bench.expect(false, "no field load ended in a verified image");
        return;
    }

    // a new key clears the verified flag
    if (bench.options.number("rekey", 0) != 0) {
        bench.expect(load.accepted("FLASH_KEY", kUnlockKey), "FLASH_KEY write");
        bench.expect(!(load.status() & 4), "a FLASH_KEY write left the verified flag set");
        bench.expect(load.refused("RECONFIGURE", kBootKey), "RECONFIGURE after a new key not refused");
        if (!load.verify()) return;
    }
    load.check_contents();

    // traffic is judged through the reconfiguration delay
    std::vector<LatencyStats> epochs;
    if (traffic) {
        if (!bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * kMicrosecond, "bring-up")) return;
        set_link_registers(bench);
        bench.run_traffic(2 * bench.orbit_time());
        report_epoch(bench, "before the reconfiguration", epochs);
    }
    if (!load.reconfigure(kNewIdentifier)) return;
    if (!load.restart("the reconfiguration")) return;
    bench.expect(load.refused("RECONFIGURE", kBootKey), "a repeated RECONFIGURE reached the new image and was not refused");

    if (traffic) {
        if (!bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * kMicrosecond, "reconfiguration")) return;
        bench.close_stop_window(bench.now());
        set_link_registers(bench);
        bench.run_traffic(4 * bench.orbit_time());
        report_epoch(bench, "after the reconfiguration", epochs);
        check_delivery(bench);
    }
    uint64_t excused = 0;
    for (const LineCheck& line : bench.lines) excused += line.cuts_excused();
    std::printf("  %zu configurations, %zu flash instructions, %llu protocol violations, %llu frames cut as the card "
                "stopped\n",
                bench.boots.size(), bench.flash.flash.log().size(),
                static_cast<unsigned long long>(bench.flash.flash.violations()), static_cast<unsigned long long>(excused));
}

// Latency of every link before and after a trial's disturbance
void judge_trial(Testbench& bench, const std::array<LatencyStats, kLinks>& before,
                 const std::array<LatencyStats, kLinks>& after)
{
    double low = bench.options.number("latency_low_ui", 87.9) * kUi;
    double high = bench.options.number("latency_high_ui", 88.7) * kUi;
    double span_limit = bench.options.number("latency_span_ui", 0.5) * kUi;
    double lowest = 1e30, highest = -1e30;
    char text[200];
    for (int link = 0; link < kLinks; ++link) {
        for (int epoch = 0; epoch < 2; ++epoch) {
            LatencyStats stats = epoch == 0 ? before[static_cast<std::size_t>(link)]
                                             : after[static_cast<std::size_t>(link)];
            const char* name = epoch == 0 ? "before" : "after";
            if (bench.checker.planted("trial_latency") && link == 5 && epoch == 1 && stats.samples > 0) {
                stats.min += 0.6 * kUi;
                stats.max += 0.6 * kUi;
            }
            if (stats.samples == 0) {
                std::snprintf(text, sizeof text, "no latency sample on link %d %s the disturbance", link, name);
                bench.checker.fail(bench.now(), "trial latency", text);
                continue;
            }
            std::printf("TRIAL_LATENCY link %d %s %.1f %.1f %llu\n", link, name, stats.min, stats.max,
                        static_cast<unsigned long long>(stats.samples));
            lowest = std::min(lowest, stats.min);
            highest = std::max(highest, stats.max);
            if (stats.min < low || stats.max > high) {
                std::snprintf(text, sizeof text, "link %d %s the disturbance %.3f to %.3f UI, outside %.2f to %.2f UI",
                              link, name, stats.min / kUi, stats.max / kUi, low / kUi, high / kUi);
                bench.checker.fail(bench.now(), "trial latency", text);
            }
        }
    }
    if (highest < lowest) return;
    std::printf("TRIAL_RANGE %.1f %.1f\n", lowest, highest);
    if (highest - lowest >= span_limit) {
        std::snprintf(text, sizeof text, "latency over the trial %.3f to %.3f UI, wider than %.2f UI",
                      lowest / kUi, highest / kUi, span_limit / kUi);
        bench.checker.fail(bench.now(), "trial latency", text);
    }
}

// 10: one trial of the long run, a new image with one disturbance in traffic
void trial(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.checker.set_marker_codes(0xf800);
    double measure = orbits(bench, "measure_orbits", 2);
    bench.run_for(measure);
    std::array<LatencyStats, kLinks> before = bench.checker.take_link_epochs();
    bench.checker.take_epoch();

    std::string kind = bench.options.text("disturbance", "clock");
    uint32_t holdovers = 0;
    if (kind == "clock") bench.expect(bench.read_register("HOLDOVER_COUNT", holdovers), "HOLDOVER_COUNT read");

    // Count calibrations and latency changes, since only some disturbances call for them
    uint32_t calibrations = 0, changes = 0;
    bench.expect(bench.read_register("CAL_COUNT", calibrations), "CAL_COUNT read");
    bench.expect(bench.read_register("LATENCY_CHANGE_COUNT", changes), "LATENCY_CHANGE_COUNT read");

    // disturb at a random phase of the BX, with codes in every BX
    bench.run_for(bench.random.uniform() * kBx);
    std::printf("TRIAL disturbance %s at %.4f us\n", kind.c_str(), bench.now() * 1e-6);
    bool ready = false;
    if (kind == "clock") {
        ready = lose_clock(bench, 1, static_cast<int>(bench.random.below(24)), holdovers + 1);
    } else if (kind == "power") {
        std::size_t window = bench.checker.open_window(bench.now() - kLatency - 2 * kBx, true, "power cycle");
        bench.reset_pulse((0.5 + bench.random.uniform()) * kMicrosecond);
        ready = configure_card(bench, "power cycle");
        if (ready) bench.checker.close_window(window, bench.now());
    } else if (can_reset(bench, kind)) {
        ready = reset_domain(bench, kind);
    }
    if (!ready) return;

    bench.run_for(measure);
    std::array<LatencyStats, kLinks> after = bench.checker.take_link_epochs();
    bench.checker.take_epoch();
    uint32_t calibrations_after = 0, changes_after = 0;
    bench.expect(bench.read_register("CAL_COUNT", calibrations_after), "CAL_COUNT read");
    bench.expect(bench.read_register("LATENCY_CHANGE_COUNT", changes_after), "LATENCY_CHANGE_COUNT read");
    std::printf("TRIAL_COUNTS CAL_COUNT 0x%x 0x%x LATENCY_CHANGE_COUNT %u %u\n", calibrations, calibrations_after,
                changes, changes_after);
    judge_trial(bench, before, after);
    check_delivery(bench);
}

void sequence(Testbench& bench);

const std::vector<Scenario> kScenarios = {
    {"steady", steady},
    {"stalls", stalls},
    {"errors", errors},
    {"resets", resets},
    {"clock_loss", clock_loss},
    {"clock_glitch", clock_glitch},
    {"latency", latency},
    {"return_links", return_links},
    {"timing_settings", timing_settings},
    {"downlink_loss", downlink_loss},
    {"sequence", sequence},
    {"field_load", field_load},
    {"trial", trial},
    {"ethernet", ethernet},
    {"eth_quick", eth_quick},
    {"eth_resets", eth_resets},
    {"protocol", protocol_cases},
    {"saturation", saturation},
    {"flood", flood},
    {"eth_stall", eth_stall},
    {"access_in_resets", access_in_resets},
    {"link_start", link_start},
    {"return_flood", return_flood},
};

// Several scenarios after one bring-up, each with its own result
void sequence(Testbench& bench)
{
    std::string list = bench.options.text("steps", "steady,stalls,errors,return_links,timing_settings,downlink_loss");
    std::vector<std::string> steps;
    for (std::size_t start = 0; start <= list.size();) {
        std::size_t comma = list.find(',', start);
        if (comma == std::string::npos) comma = list.size();
        steps.push_back(list.substr(start, comma - start));
        start = comma + 1;
    }
    std::printf("STEPS %zu\n", steps.size());

    long seed = static_cast<long>(bench.options.number("seed", 1));
    bool abandoned = false;
    for (const std::string& step : steps) {
        const Scenario* scenario = find_scenario(step);
        uint64_t before = bench.checker.totals().failures;
        std::printf("== step %s at %.3f us\n", step.c_str(), bench.now() * 1e-6);
        if (!scenario || step == "sequence") {
            bench.expect(false, "unknown step " + step);
        } else if (bench.gave_up() || abandoned) {
            bench.expect(false, "step " + step + " not run, an earlier step left the card unusable");
        } else if (!bench.timed_out()) {
            scenario->run(bench);

            // Let late checks of this step land before it is judged.
            bench.run_traffic(4 * bench.orbit_time());
            bench.checker.advance(bench.now());
        }
        uint64_t failures = bench.checker.totals().failures - before;

        // A step with this many failures says nothing more, and nor would the rest.
        if (failures > static_cast<uint64_t>(bench.options.number("abandon_failures", 10000))) abandoned = true;
        std::printf("RESULT %s seed %ld: %s (%llu failures)\n", step.c_str(), seed, failures == 0 ? "PASS" : "FAIL",
                    static_cast<unsigned long long>(failures));
        std::fflush(stdout);
    }
}

}  // namespace

const std::vector<Scenario>& scenarios() { return kScenarios; }

const Scenario* find_scenario(const std::string& name)
{
    for (const Scenario& scenario : kScenarios)
        if (name == scenario.name) return &scenario;
    return nullptr;
}

void report_totals(const Testbench& bench)
{
    const CheckerTotals& totals = bench.checker.totals();
    std::printf("  checks: %llu downlink BX sent, %llu judged, %llu codes (%llu accepted, %llu rejected), "
                "%llu ORBIT/HB, %llu quiet, %llu busy-bit checks (%llu unchecked), %llu inside front-end busy\n",
                static_cast<unsigned long long>(totals.downlink_frames), static_cast<unsigned long long>(totals.judged),
                static_cast<unsigned long long>(totals.codes), static_cast<unsigned long long>(totals.accepted),
                static_cast<unsigned long long>(totals.rejected), static_cast<unsigned long long>(totals.orbit_hb),
                static_cast<unsigned long long>(totals.quiet_codes), static_cast<unsigned long long>(totals.busy_checked),
                static_cast<unsigned long long>(totals.busy_unchecked),
                static_cast<unsigned long long>(totals.bound_checked));
    std::printf("  checks: %llu SC_REQUEST messages on the links\n", static_cast<unsigned long long>(totals.requests_seen));
    std::printf("  checks: %llu TIMING messages, %llu idle symbols, %llu REPORTs (%llu checked, %llu not), "
                "%llu bad and %llu suspect downlink frames, %llu multi-hot, %llu holdover frames\n",
                static_cast<unsigned long long>(totals.timing_checked),
                static_cast<unsigned long long>(totals.idle_symbols), static_cast<unsigned long long>(totals.reports),
                static_cast<unsigned long long>(totals.reports_checked),
                static_cast<unsigned long long>(totals.reports_unchecked),
                static_cast<unsigned long long>(totals.bad_frames),
                static_cast<unsigned long long>(totals.suspect_frames),
                static_cast<unsigned long long>(totals.multi_hot),
                static_cast<unsigned long long>(totals.holdover_frames));
    uint64_t whole = 0, idle = 0, stops = 0, restart = 0;
    for (const LineCheck& line : bench.lines) {
        whole += line.frames();
        idle += line.idle_bx();
        stops += line.stops();
        restart += line.restart_bx();
    }
    std::printf("  checks: output lines, %llu whole frames, %llu stops, %llu BX of idle frames off the grid, "
                "%llu BX before the grid after a stop not judged; %llu samples of LINK_SCANNING and LINK_SYNC, "
                "%llu ACKs excused by a disturbance of their link\n",
                static_cast<unsigned long long>(whole), static_cast<unsigned long long>(stops),
                static_cast<unsigned long long>(idle),
                static_cast<unsigned long long>(restart),
                static_cast<unsigned long long>(bench.link_samples()),
                static_cast<unsigned long long>(totals.acks_excused));
    if (bench.checker.upstream_offset() && bench.checker.upstream_offset_min() < 1e29)
        std::printf("  upstream frame against link frames of the same tx BX: %.1f to %.1f ps; busy offset %d BX\n",
                    bench.checker.upstream_offset_min(), bench.checker.upstream_offset_max(),
                    static_cast<int>(bench.options.number("busy_offset_bx", 0)));
    for (const auto& entry : bench.checker.failure_counts())
        std::printf("  failures: %s x %llu\n", entry.first.c_str(), static_cast<unsigned long long>(entry.second));
}

}  // namespace tb
