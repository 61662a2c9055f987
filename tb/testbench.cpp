// Top-level testbench
#include "testbench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <limits>

#include "Vttc_top.h"

namespace tb {

std::string Options::text(const std::string& key, const std::string& fallback) const
{
    auto it = values_.find(key);
    return it == values_.end() ? fallback : it->second;
}

double Options::number(const std::string& key, double fallback) const
{
    auto it = values_.find(key);
    if (it == values_.end()) return fallback;
    char* end = nullptr;
    double value = std::strtod(it->second.c_str(), &end);
    if (end == it->second.c_str() || *end != '\0') {
        std::fprintf(stderr, "option %s: '%s' is not a number\n", key.c_str(), it->second.c_str());
        std::exit(2);
    }
    return value;
}

ClockDriver::ClockDriver(std::function<void(int)> pin, double period, double ppm, double start)
    : pin_(std::move(pin)), half_(period / 2 / (1 + ppm * 1e-6)), next_(start)
{
    pin_(0);
}

Time ClockDriver::next_time() const
{
    return running_ ? static_cast<Time>(std::llround(next_)) : kNever;
}

void ClockDriver::fire(Time)
{
    level_ ^= 1;
    pin_(level_);
    next_ += half_;
}

namespace {

ttc::OnuConfig onu_config(const Options& options)
{
    ttc::OnuConfig config;
    config.orbit_length = static_cast<int>(options.number("orbit_length", 64));
    config.first_orbit = static_cast<uint32_t>(options.number("first_orbit", 1000));
    config.settings.hbf_length = static_cast<uint8_t>(options.number("hbf_length", 1));
    config.settings.hbf_per_stf = static_cast<uint16_t>(options.number("hbf_per_stf", 256));
    config.settings_period = 16;
    return config;
}

CheckerConfig checker_config(const Options& options)
{
    CheckerConfig config;
    config.orbit_length = static_cast<int>(options.number("orbit_length", 64));
    config.slot = static_cast<int>(options.number("slot", 0));
    config.ack_window = static_cast<int>(options.number("ack_window", 2));
    config.busy_offset_bx = static_cast<int>(options.number("busy_offset_bx", 0));
    config.link_enable = static_cast<uint16_t>(options.number("link_enable", 0xffff));
    config.plant = options.text("plant", "");
    config.max_printed = static_cast<int>(options.number("max_printed", 8));
    return config;
}

// Busy times of the flash, divided by flash_scale unless a case gives one in microseconds
FlashTiming flash_timing(const Options& options)
{
    FlashTiming timing;
    timing.scale = options.number("flash_scale", 1000);
    if (options.has("flash_program_us")) timing.page_program = options.number("flash_program_us", 0) * 1e6 * timing.scale;
    if (options.has("flash_erase_us")) timing.sector_erase = options.number("flash_erase_us", 0) * 1e6 * timing.scale;
    return timing;
}

Time to_time(double when) { return when <= 0 ? 0 : static_cast<Time>(std::ceil(when)); }

// The card as the register protocol and the eth registers specify it, with
// the repeat lifetime that the testbench builds into it
ttc::eth::ProtocolTiming eth_timing(const Options& options)
{
    ttc::eth::ProtocolTiming timing;
    timing.lifetime = TB_REPEAT_LIFETIME_CYCLES * 8000.0 / (1 + options.number("osc_ppm", 0) * 1e-6);
    timing.intake_min = 0;
    timing.intake_max = options.number("eth_intake_us", 30) * 1e6;
    timing.margin = 2e6;
    timing.reply_timeout = options.number("eth_reply_timeout_us", 3000) * 1e6;
    return timing;
}

// The PHY's setup and hold; a planted case asks for more than the card gives
RgmiiReceiveLimits receive_limits(const Options& options)
{
    RgmiiReceiveLimits limits;
    if (options.text("plant", "") == "txc_setup") limits.setup = 2500;
    return limits;
}

RgmiiTiming phy_timing(const Options& options, ttc::Random& random)
{
    RgmiiTiming timing;
    timing.ppm = options.has("phy_ppm") ? options.number("phy_ppm", 0) : (random.uniform() * 2 - 1) * 100;
    double skew = options.number("phy_skew_ps", 500);
    for (double& each : timing.skew) each = (random.uniform() * 2 - 1) * skew;
    timing.clock_delay = options.number("phy_clock_delay_ps", 2000);
    timing.start = 1000 + random.uniform() * 4000;
    return timing;
}

OnuClockConfig onu_clock(const Options& options, ttc::Random& random)
{
    OnuClockConfig config;
    config.start = 20000 + random.uniform() * kBx;
    config.ppm = options.number("onu_ppm", 0);
    config.drift_ppm = options.number("onu_drift_ppm", 0);
    config.drift_period_us = options.number("onu_drift_period_us", 400);
    config.first_bit_on_falling = options.number("first_bit_on_falling", 0) != 0;
    return config;
}

}  // namespace

Testbench::Testbench(const Options& opts, int argc, char** argv)
    : options(opts),
      random(static_cast<uint64_t>(opts.number("seed", 1))),
      bench(argc, argv),
      generator(onu_config(opts)),
      checker(checker_config(opts)),
      onu(bench.top(), generator, onu_clock(opts, random)),
      outputs(bench.top()),
      oscillator([this](int level) { bench.top().osc_25m = static_cast<uint8_t>(level); }, 40000,
                 opts.number("osc_ppm", 0), 3000 + random.uniform() * 20000),
      eth_model({ttc::eth::mac_from(0x024e54544300), 0xc0a8010a, ttc::eth::kRegisterPort}, eth_timing(opts)),
      rgmii([this](int level) { bench.top().rgmii_rxc = static_cast<uint8_t>(level); },
            [this](int level) { bench.top().rgmii_rx_ctl = static_cast<uint8_t>(level); },
            [this](int level) { bench.top().rgmii_rxd = static_cast<uint8_t>(level); }, phy_timing(opts, random)),
      rgmii_out([this] { return static_cast<int>(bench.top().rgmii_txc); },
                [this] { return static_cast<int>(bench.top().rgmii_tx_ctl); },
                [this] { return static_cast<int>(bench.top().rgmii_txd); }, receive_limits(opts)),
      hosts(rgmii, eth_model, [this](double when, std::function<void()> action) {
                bench.at(static_cast<Time>(std::ceil(when)), std::move(action));
            }, [this] { return now(); }),
      flash(bench.top(), flash_timing(opts), static_cast<uint64_t>(opts.number("seed", 1)) * 104729 + 7),
      leds(bench.top()),
      boot(flash.flash),
      orbit_length_(static_cast<int>(opts.number("orbit_length", 64))),
      wall_limit_(opts.number("timeout_s", 1200)),
      code_random_(static_cast<uint64_t>(opts.number("seed", 1)) * 7919 + 13)
{
    Vttc_top& top = bench.top();
    top.reset_n = 0;
    top.link_rx = 0;
    top.flash_miso = 0;

    bench.add_source(&onu);
    bench.add_source(&oscillator);
    bench.add_source(&rgmii);
    bench.add_probe(&outputs);
    bench.add_probe(&rgmii_out);
    bench.add_probe(&leds);
    if (opts.text("plant", "") == "latency") {
        outputs.shifted_link = 5;
        outputs.shift = 1.25 * kUi;
    }

    generator.set_trigger_callback([this](uint32_t orbit, int bunch) { return draw_code(orbit, bunch); });

    onu.on_frame = [this](const ttc::OnuFrame& frame, double first_bit) { checker.downlink_frame(frame, first_bit); };
    onu.on_stop = [this](double when) { checker.downlink_stop(when); };

    // front-ends at random phases with a slow drift
    double drift = opts.number("drift_ps_per_us", 0.2);
    double reverse = opts.number("drift_reverse_us", 150);
    for (int link = 0; link < kLinks; ++link) {
        ttc::FrontEndConfig config;
        config.link = link;
        config.orbit_length = orbit_length_;
        config.ack_delay_bx = static_cast<int>(random.below(8));
        config.require_sync = true;
        front_ends.emplace_back(new ttc::FrontEndModel(config));
        front_ends.back()->on_execute = [this, link](uint8_t operation, uint16_t address, uint32_t data,
                                                     uint32_t value) {
            eth_model.ledger().executed(link, operation, address, data, value);
        };

        double phase = 30000 + random.uniform() * kBx;
        returns.emplace_back(new ReturnDriver(top, link, *front_ends.back(), phase, [this, link] {
            const SerialMonitor& monitor = outputs.links[link];
            return monitor.transitions() > 4096 ? monitor.ui() : onu.ui();
        }));
        double sign = random.chance(0.5) ? 1 : -1;
        returns.back()->set_drift(sign * drift * (0.5 + random.uniform()), reverse * (0.5 + random.uniform()));
        returns.back()->on_frame = [this, link](const ReturnFrameRecord& record) { checker.return_frame(link, record); };
        bench.add_source(returns.back().get());

        bool flip = opts.text("plant", "") == "codeword" && link == 2;
        bool cut = opts.text("plant", "") == "cut" && link == 6;
        outputs.links[link].on_bit = [this, link, flip, cut](int bit, double start) {
            link_bits_[link].push(start);
            if (flip && ready_since_ >= 0 && link_bits_[link].count() % 997 == 0) bit ^= 1;
            if (cut && ready_since_ >= 0 && link_bits_[link].count() % 4099 < 40) bit = 0;
            lines[link].push(bit, start);
            auto frame = front_ends[link]->push_downlink_bit(bit);
            if (frame) checker.front_end_frame(link, *frame, link_bits_[link].first_of_frame(), *front_ends[link]);
        };
    }
    outputs.upstream.on_bit = [this](int bit, double start) { upstream_bit(bit, start); };
    for (int line = 0; line <= kLinks; ++line) {
        lines[line].name = line < kLinks ? "link_tx[" + std::to_string(line) + "]" : std::string("upstream_tx");
        lines[line].on_fail = [this](double when, const std::string& kind, const std::string& message) {
            if (kind == "cut frame" && checker.cut_by_reset(when)) return;
            checker.fail(when, kind, message);
        };
    }
    for (int link = 0; link < kLinks; ++link)
        outputs.links[link].on_runt = [this, link](double when) { checker.glitch(link, when); };
    outputs.upstream.on_runt = [this](double when) { checker.glitch(kLinks, when); };

    // Every frame of the card passes the reference model
    auto fail = [this](double when, const std::string& kind, const std::string& message) {
        checker.fail(when, kind, message);
    };
    eth_model.on_fail = fail;
    rgmii_out.on_fail = fail;
    rgmii_out.excused = [this](double when) {
        // The pins float while the device configures, which reset_n low stands for
        if (!bench.top().reset_n) return true;
        ResetWatch* tx = reset_watch("eth_tx");
        return tx && tx->valid() && (tx->asserted() || (tx->last_assert() >= 0 && when - tx->last_assert() < 20000));
    };
    rgmii_out.on_frame = [this, opts](const SeenFrame& seen) {
        // A planted case flips a bit of the third frame, which the FCS check must find
        SeenFrame frame = seen;
        if (opts.text("plant", "") == "eth_frame" && rgmii_out.frames() == 3 && frame.bytes.size() > 20)
            frame.bytes[20] ^= 0x10;
        ResetWatch* tx = reset_watch("eth_tx");
        bool in_reset = tx && tx->valid() && (tx->asserted() || tx->last_release() >= frame.start);
        hosts.card_frame(frame, !frame.fcs_ok && in_reset);
    };
    eth_model.on_other_udp = [](double, const ttc::eth::ParsedFrame&) { return false; };
    hosts.trace = opts.number("trace_eth", 0) != 0;
    hosts.trace_from = opts.number("trace_eth_from_us", 0) * 1e6;
    hosts.trace_to = opts.number("trace_eth_to_us", 1e12) * 1e6;

    // rx reset releases restart the reference decode
    for (const char* domain : {"rx", "tx", "ctrl", "eth_rx", "eth_tx"}) {
        Signal signal = find_signal({std::string(domain) + "_rst", std::string("u_clocks.") + domain + "_rst",
                                     std::string(domain) + "_reset"});
        resets[domain].reset(new ResetWatch(domain, signal));
        if (signal.valid()) bench.add_probe(resets[domain].get());
    }
    resets["rx"]->on_release = [this](double) { checker.card_rx_reset(); };
    resets["tx"]->on_release = [this](double) { eth_model.registers().reset_domain("tx"); };
    resets["ctrl"]->on_release = [this](double) { eth_model.registers().reset_domain("ctrl"); };

    // The eth_tx release empties the reply cache and starts the quarantine
    resets["eth_tx"]->on_assert = [this](double when) { eth_model.eth_tx_reset(when, -1); };
    resets["eth_tx"]->on_release = [this](double when) {
        ResetWatch* watch = reset_watch("eth_tx");
        eth_model.eth_tx_reset(watch->last_assert(), when);
        eth_tx_release_ = when;
    };
    resets["eth_rx"]->on_assert = [this](double when) { eth_model.eth_rx_reset(when, -1); };
    resets["eth_rx"]->on_release = [this](double when) {
        eth_model.eth_rx_reset(reset_watch("eth_rx")->last_assert(), when);
    };

    // configuration flash and PROGRAMN
    if (flash.attach(bench)) {
        bench.add_source(&flash);
        bench.add_probe(&flash);
    }
    flash.flash.on_violation = [this](double when, const std::string& message) {
        checker.fail(when, "flash protocol", message);
    };
    flash.flash.on_instruction = [this](const FlashInstruction& instruction) { check_flash_instruction(instruction); };
    flash.on_programn = [this](double when) {
        if (configuration_time_ < 0) {
            checker.fail(when, "reconfiguration", "PROGRAMN pulled low where no reconfiguration was asked for");
            return;
        }
        if (!programn_expected_) checker.fail(when, "reconfiguration", "PROGRAMN pulled low with no RECONFIGURE accepted");
        programn_expected_ = false;
        std::printf("  %.3f us: PROGRAMN low\n", when * 1e-6);
        programn_times.push_back(when);
        // The links drained for 320 ns before PROGRAMN fell, so they stopped that much earlier
        card_stop(when, "reconfiguration", 400 * 1e3);
        bench.at(to_time(when + configuration_time_), [this] { card_start(); });
    };

    // A tx reset returns TRACK_INTERVAL to its default
    ResetWatch* tx_watch = resets["tx"].get();
    tx_watch->on_release = [this, tx_watch](double when) {
        track_interval_set(ttc::kTrackIntervalDefault, tx_watch->last_assert(), when);
    };

    if (opts.has("trace")) {
        Time from = static_cast<Time>(opts.number("trace_from_us", 0) * 1e6);
        Time to = static_cast<Time>(opts.number("trace_to_us", 1e9) * 1e6);
        if (!bench.trace(opts.text("trace", ""), from, to))
            std::printf("  trace requested, but the testbench was built without tracing (run.sh --trace)\n");
    }

    power_window_ = checker.open_window(0, true, "power-on");
    disturb_card(0, "power-on");
    wall_start_ = std::chrono::steady_clock::now();
    last_progress_ = wall_start_;
}

void Testbench::upstream_bit(int bit, double start)
{
    upstream_bits_.push(start);
    lines[kLinks].push(bit, start);
    auto report = upstream_delineator_.push_bit(bit);
    if (!report) return;
    checker.upstream_frame(*report, upstream_bits_.first_of_frame());
    bool busy = !report->delivered || (report->payload & 0x80);
    upstream_quiet_ = busy ? 0 : upstream_quiet_ + 1;
}

uint16_t Testbench::draw_code(uint32_t orbit, int bunch)
{
    auto forced = forced_.find({orbit, bunch});
    if (forced != forced_.end()) return forced->second;

    // Marker codes are kept for scripted use, so a stray one is recognised.
    int bits = static_cast<int>(options.number("code_bits", 9));
    uint16_t code = static_cast<uint16_t>(1u << (2 + code_random_.below(static_cast<uint32_t>(bits))));
    if (multi_hot_ > 0 && code_random_.chance(multi_hot_))
        code |= static_cast<uint16_t>(1u << (2 + code_random_.below(static_cast<uint32_t>(bits))));
    return code;
}

bool Testbench::ready() const
{
    if (upstream_quiet_ < 64) return false;
    for (const auto& front_end : front_ends)
        if (front_end->link_state() != ttc::SyncState::Sync) return false;
    return true;
}

void Testbench::report_progress(bool force)
{
    auto wall = std::chrono::steady_clock::now();
    double since = std::chrono::duration<double>(wall - last_progress_).count();
    if (!force && since < 10) return;
    last_progress_ = wall;
    const CheckerTotals& totals = checker.totals();
    double elapsed = std::chrono::duration<double>(wall - wall_start_).count();
    std::printf("  %.1f us simulated, %.0f s, %llu evaluations: %llu BX judged, %llu codes accepted, %llu rejected, "
                "%llu busy checks, %llu failures; %s\n",
                now() * 1e-6, elapsed, static_cast<unsigned long long>(bench.evaluations()),
                static_cast<unsigned long long>(totals.judged),
                static_cast<unsigned long long>(totals.accepted), static_cast<unsigned long long>(totals.rejected),
                static_cast<unsigned long long>(totals.busy_checked),
                static_cast<unsigned long long>(totals.failures), readiness().c_str());
    std::fflush(stdout);
}

void Testbench::run_until(double when)
{
    const double step = 2e6;
    while (now() < when && !timed_out_) {
        double next = std::min(when, now() + step);
        bench.run_until(static_cast<Time>(std::ceil(next)));
        checker.advance(now());
        eth_model.advance(now());
        if (ready()) {
            if (ready_since_ < 0) ready_since_ = now();
        } else {
            ready_since_ = -1;
        }
        report_progress();
        check_wall_clock();
    }
}

void Testbench::check_wall_clock()
{
    if (timed_out_) return;
    double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    if (elapsed > wall_limit_) {
        checker.fail(now(), "time-out", "wall-clock limit of " + std::to_string(wall_limit_) + " s reached");
        timed_out_ = true;
    }
}

void Testbench::run_for(double duration) { run_until(now() + duration); }

void Testbench::run_watching(double duration)
{
    double end = now() + duration;
    while (now() < end && !timed_out_) {
        RegisterPort::Result scanning = access(false, register_address("LINK_SCANNING"), 0, 10e6);
        RegisterPort::Result synced = access(false, register_address("LINK_SYNC"), 0, 10e6);
        ++link_samples_;

        // The tx domain runs in traffic, so a refused read is a failure of its own.
        if (!scanning.done || scanning.error || !synced.done || synced.error) {
            checker.fail(scanning.start, "register port", "LINK_SCANNING or LINK_SYNC read refused in traffic");
            continue;
        }

        // The card forgets a link's TRACK marks when the link enters SYNC again.
        uint32_t blind = (scanning.data | ~synced.data) & 0xffff;
        for (int link = 0; link < kLinks; ++link) {
            bool now_blind = blind >> link & 1;
            if (now_blind || blind_[link]) returns[static_cast<std::size_t>(link)]->forget_marks();
            blind_[link] = now_blind;
        }
        checker.link_state_read(static_cast<uint16_t>(scanning.data), static_cast<uint16_t>(synced.data),
                                scanning.start, synced.end);
    }
}

std::size_t Testbench::disturb_card(double begin, const std::string& reason)
{
    std::size_t id = checker.disturb_links(0xffff, begin, reason);
    card_disturbances_.emplace_back(id, begin);
    return id;
}

double Testbench::last_link_start() const
{
    double last = -1;
    for (int link = 0; link < kLinks; ++link) last = std::max(last, lines[link].last_start());
    return last;
}

void Testbench::end_card_disturbances()
{
    // The card rescans every return link when its links start again, so a
    // disturbance of the whole card ends at the last start of link_tx. A
    // ready card has every enabled link in SYNC, which ends their excuse.
    double start = last_link_start();
    for (const auto& entry : card_disturbances_) {
        double end = std::max(entry.second, start);
        checker.end_disturbance(entry.first, end);
        checker.links_back(entry.first, checker.link_enable(), now());
        std::printf("  links started at %.3f us, return links excused until %.3f us or the card is ready\n",
                    start * 1e-6, (end + kResyncBound) * 1e-6);
    }
    card_disturbances_.clear();
}

void Testbench::run_traffic(double duration)
{
    if (options.number("watch_links", 1) != 0)
        run_watching(duration);
    else
        run_for(duration);
}

bool Testbench::wait_ready(double timeout, const std::string& reason)
{
    double begin = now();
    double limit = begin + timeout;
    std::size_t window = checker.open_window(begin - kLatency - 2 * kBx, true, reason);
    uint32_t last_status = 0xffffffffu;
    while (now() < limit && !timed_out_) {
        run_for(std::min(2e6, limit - now()));
        if (ready()) break;

        // follow the sequencer while waiting
        uint32_t status = 0;
        RegisterPort::Result read = access(false, register_address("STATUS"), 0, 1e6);
        if (read.done && !read.error) status = read.data;
        if (status != last_status) {
            std::printf("  %.3f us: STATUS 0x%08x (sequencer state %u)\n", now() * 1e-6, status, (status >> 16) & 0x1f);
            last_status = status;
            if (read.done && !read.error) status_trail_.emplace_back(now(), status);
        }
    }
    // A card that never gets ready leaves its window open, so later frames are not judged.
    if (!ready()) {
        checker.fail(now(), "not ready", reason + ": after " + std::to_string(timeout * 1e-6) + " us, " +
                                              readiness());
        dump_registers();
        gave_up_ = true;
        return false;
    }
    checker.close_window(window, now());
    end_card_disturbances();
    if (power_window_open_) {
        checker.close_window(power_window_, now());
        power_window_open_ = false;
    }
    std::printf("  ready at %.3f us after %s\n", now() * 1e-6, reason.c_str());
    return true;
}

std::string Testbench::readiness() const
{
    int synced = 0;
    for (const auto& front_end : front_ends) synced += front_end->link_state() == ttc::SyncState::Sync;
    char text[160];
    std::snprintf(text, sizeof text, "%d front-ends in SYNC, %d upstream frames without busy, status_led 0x%x",
                  synced, upstream_quiet_, static_cast<unsigned>(const_cast<Bench&>(bench).top().status_led));
    return text;
}

void Testbench::dump_registers()
{
    std::printf("  registers at %.3f us:", now() * 1e-6);
    for (const char* name : {"STATUS", "PHASE", "BC_PHASE", "CAL_COUNT", "HOLDOVER_COUNT", "RX_FREQUENCY", "RX_STATE",
                             "TX_STATE", "TX_LINK_STATE", "LATENCY_CHANGE_COUNT", "BREAK_COUNT"}) {
        RegisterPort::Result read = access(false, register_address(name), 0, 10e6);
        if (read.done && !read.error)
            std::printf(" %s=0x%x", name, read.data);
        else
            std::printf(" %s=%s", name, read.done ? "error" : "no answer");
    }
    std::printf("\n");
}

void Testbench::track_interval_set(int code, double from, double to)
{
    track_interval_ = code;
    checker.track_interval_set(code, from, to);
    for (auto& driver : returns) driver->set_track_interval(code);
}

void LedWatch::sample(Time now)
{
    int level = top_.status_led;
    if (level == level_) return;
    changes_.emplace_back(static_cast<double>(now), level);
    level_ = level;
}

double LedWatch::first_set(int bit, double from) const
{
    int before = 0;
    for (const auto& change : changes_) {
        if (change.first <= from) {
            before = change.second;
            continue;
        }
        if (before >> bit & 1) return from;
        if (change.second >> bit & 1) return change.first;
        before = change.second;
    }
    return (before >> bit & 1) ? from : -1;
}

void Testbench::power_on_reset(double hold)
{
    bench.top().reset_n = 0;
    run_for(hold);
    bench.top().reset_n = 1;
}

void Testbench::check_flash_instruction(const FlashInstruction& instruction)
{
    char text[200];
    uint8_t opcode = instruction.opcode;
    bool listed = opcode == 0x06 || opcode == 0xd8 || opcode == 0x02 || opcode == 0x03 || opcode == 0x05;
    if (instruction.bytes > 0 && !listed) {
        std::snprintf(text, sizeof text, "instruction 0x%02x from %.3f us is not one the updater may use", opcode,
                      instruction.begin * 1e-6);
        checker.fail(instruction.end, "flash instruction", text);
    }
    if ((opcode == 0xd8 || opcode == 0x02) && instruction.has_address && instruction.address >= 0x400000) {
        std::snprintf(text, sizeof text, "%s aimed at 0x%06x, outside the update slot", opcode == 0xd8 ? "erase" : "program",
                      instruction.address);
        checker.fail(instruction.end, "flash instruction", text);
    }
    using Outcome = FlashInstruction::Outcome;
    bool done = instruction.outcome == Outcome::Executed || instruction.outcome == Outcome::Read;
    if (!done && instruction.outcome != Outcome::PowerLost && instruction.end > flash_excused_until_) {
        std::snprintf(text, sizeof text, "instruction 0x%02x from %.3f us, %d bits: %s", opcode, instruction.begin * 1e-6,
                      instruction.bits, outcome_name(instruction.outcome));
        checker.fail(instruction.end, "flash instruction", text);
    }
}

void Testbench::card_stop(double when, const std::string& reason, double lead)
{
    std::printf("  %.3f us: card stops for %s\n", when * 1e-6, reason.c_str());
    bench.top().reset_n = 0;
    configured_ = false;
    disturb_card(when, reason);
    stop_windows_.push_back(checker.open_window(when - lead - kLatency - 2 * kBx, true, reason));
    for (LineCheck& line : lines) line.excuse_cut(when - 2 * kBx, when + 2 * kBx);
}

const BootResult& Testbench::card_start()
{
    BootResult result = boot.configure(now());
    boots.push_back(result);
    if (result.loaded) {
        std::printf("  %.3f us: configured from the %s image at 0x%06x, identifier 0x%08x%s%s\n", now() * 1e-6,
                    result.golden ? "golden" : "primary", result.address, result.identifier,
                    result.reason.empty() ? "" : ", after ", result.reason.c_str());
        bench.top().reset_n = 1;
        configured_ = true;
    } else {
        std::printf("  %.3f us: no image loaded: %s\n", now() * 1e-6, result.reason.c_str());
    }
    return boots.back();
}

void Testbench::power_cycle(double off_time)
{
    double when = now();
    flash.flash.power_off(when);
    checker.power_cut(when);
    card_stop(when, "power loss");
    run_for(off_time);
    flash.flash.power_on(now());
    run_for(std::max(configuration_time_, 0.0));
    card_start();
}

void Testbench::open_stop_window(double when, const std::string& reason)
{
    stop_windows_.push_back(checker.open_window(when - kLatency - 2 * kBx, true, reason));
}

void Testbench::close_stop_window(double end)
{
    for (std::size_t window : stop_windows_) checker.close_window(window, end);
    stop_windows_.clear();
}

FlashPort::FlashPort(Vttc_top& top, FlashTiming timing, uint64_t seed) : flash(timing, seed), top_(top) {}

bool FlashPort::attach(const Bench& bench)
{
    clock_ = bench.signal("TOP.ttc_top.flash_clock.MCLK");
    pad_enable_ = bench.signal("TOP.ttc_top.reconfig_pad.T");
    pad_input_ = bench.signal("TOP.ttc_top.reconfig_pad.I");
    missing_.clear();
    if (!clock_.valid()) missing_ += " TOP.ttc_top.flash_clock.MCLK";
    if (!pad_enable_.valid()) missing_ += " TOP.ttc_top.reconfig_pad.T";
    if (!pad_input_.valid()) missing_ += " TOP.ttc_top.reconfig_pad.I";
    attached_ = missing_.empty();
    return attached_;
}

Time FlashPort::next_time() const
{
    double when = flash.next_output();
    return when == std::numeric_limits<double>::infinity() ? kNever : to_time(when);
}

void FlashPort::fire(Time now)
{
    flash.update_output(static_cast<double>(now));
    top_.flash_miso = static_cast<uint8_t>(flash.miso());
}

void FlashPort::sample(Time now)
{
    double when = static_cast<double>(now);
    flash.pins(when, top_.flash_cs_n, static_cast<int>(clock_.read()), top_.flash_mosi, top_.flash_wp_n,
               top_.flash_hold_n);
    top_.flash_miso = static_cast<uint8_t>(flash.miso());

    // PROGRAMN has a board pull-up, and the card only ever pulls it low
    if (now < next_programn_) return;
    next_programn_ = now + 100000;
    int level = pad_enable_.read() ? 1 : static_cast<int>(pad_input_.read() & 1);
    if (level == 0 && programn_ == 1 && on_programn) on_programn(when);
    programn_ = level;
}

void Testbench::reset_pulse(double hold)
{
    double begin = now();
    checker.reset_cut(begin);
    disturb_card(begin, "power cycle");
    bench.top().reset_n = 0;
    run_for(hold);
    bench.top().reset_n = 1;
}

void ResetWatch::sample(Time now)
{
    if (now < next_) return;
    next_ = now + 2000;
    int level = signal_.read() ? 1 : 0;
    if (level == level_) return;
    if (level == 0 && level_ == 1) {
        release_ = static_cast<double>(now);
        ++releases_;
        if (on_release) on_release(release_);
    }
    if (level == 1) {
        assert_ = static_cast<double>(now);
        if (on_assert) on_assert(assert_);
    }
    level_ = level;
}

Signal Testbench::find_signal(const std::vector<std::string>& names) const
{
    for (const std::string& name : names) {
        Signal signal = bench.signal("TOP.ttc_top." + name);
        if (signal.valid()) return signal;
    }
    return Signal();
}

bool Testbench::wait_for(const Signal& signal, uint64_t value, double timeout, double step)
{
    if (!signal.valid()) return false;
    double limit = now() + timeout;
    while (now() < limit && !timed_out_) {
        if (signal.read() == value) return true;
        bench.run_until(static_cast<Time>(std::ceil(now() + step)));
    }
    checker.advance(now());
    return signal.read() == value;
}

ResetWatch* Testbench::reset_watch(const std::string& domain)
{
    auto it = resets.find(domain);
    return it == resets.end() ? nullptr : it->second.get();
}

void Testbench::expect(bool condition, const std::string& what)
{
    if (!condition) checker.fail(now(), "scenario", what);
}

void Testbench::report_latency() const
{
    std::printf("  latency per link, first bit at onu_data to first bit at link_tx:\n");
    for (int link = 0; link < kLinks; ++link) {
        const LatencyStats& stats = checker.latency()[link];
        if (stats.samples == 0) {
            std::printf("    link %2d: no delivered code\n", link);
            continue;
        }
        std::printf("    link %2d: %9.1f to %9.1f ps (%.3f to %.3f UI) over %llu codes\n", link, stats.min, stats.max,
                    stats.min / kUi, stats.max / kUi, static_cast<unsigned long long>(stats.samples));
    }
    LatencyStats all = checker.overall_latency();
    if (all.samples)
        std::printf("  latency overall: %.1f to %.1f ps (%.3f to %.3f UI), worst spread across links %.1f ps\n",
                    all.min, all.max, all.min / kUi, all.max / kUi, checker.worst_spread());
}

}  // namespace tb

namespace tb {

bool RegisterPort::attach(const Bench& bench, std::string& missing)
{
    struct Entry {
        Signal* signal;
        const char* name;
    };
    Entry entries[] = {{&valid, "tap_valid"},         {&write, "tap_write"},         {&address, "tap_addr"},
                       {&write_data, "tap_wdata"},    {&answers, "answer_count"},    {&read_data, "answer_rdata"},
                       {&error, "answer_error"}};

    // find the tap under one of the usual instance names
    missing.clear();
    for (const char* instance : {"u_regbus_tap", "regbus_tap", "u_tap", "tap", "regbus_tap_inst"}) {
        std::string prefix = std::string("TOP.ttc_top.") + instance + ".";
        if (!bench.signal(prefix + "tap_valid").valid()) continue;
        for (Entry& entry : entries) {
            *entry.signal = bench.signal(prefix + entry.name);
            if (!entry.signal->valid()) missing += " " + prefix + entry.name;
        }
        path = prefix;
        attached_ = missing.empty();
        return attached_;
    }
    missing = " TOP.ttc_top.<regbus_tap instance>.tap_valid";
    return false;
}

RegisterPort::Result Testbench::access(bool write, uint32_t address, uint32_t data, double timeout)
{
    RegisterPort::Result result;
    result.start = now();
    if (!port.attached()) {
        std::string missing;
        if (!port.attach(bench, missing)) {
            checker.fail(now(), "register port", "public signals not found:" + missing);
            return result;
        }
    }

    uint64_t answers = port.answers.read();
    port.address.write(address);
    port.write_data.write(data);
    port.write.write(write ? 1 : 0);
    port.valid.write(1);

    // wait for the tap to count the answer
    double limit = now() + timeout;
    while (now() < limit && !timed_out_) {
        bench.run_until(static_cast<Time>(std::ceil(now() + 1000)));
        check_wall_clock();
        uint64_t count = port.answers.read();
        if (count < answers) answers = count;
        if (count != answers) {
            result.done = true;
            result.error = port.error.read() != 0;
            result.data = static_cast<uint32_t>(port.read_data.read());
            break;
        }
    }
    // Return the tap to its idle values, which the card holds at 0
    port.valid.write(0);
    port.address.write(0);
    port.write_data.write(0);
    port.write.write(0);
    result.end = now();
    if (write && address == 0x1002 && result.done && !result.error)
        track_interval_set(static_cast<int>(data), result.start, result.end);

    // The bus takes a new access only after it has seen valid low on a ctrl_clk edge.
    bench.run_until(static_cast<Time>(std::ceil(now() + 60000)));
    checker.advance(now());
    return result;
}

uint32_t Testbench::register_address(const std::string& name) const
{
    static const std::map<std::string, uint32_t> card = {
        {"CARD_ID", 0x0000},        {"STATUS", 0x0001},          {"PHASE", 0x0002},
        {"BC_PHASE", 0x0003},       {"CAL_COUNT", 0x0004},       {"HOLDOVER_COUNT", 0x0005},
        {"RX_FREQUENCY", 0x0006},   {"SOFT_RESET", 0x0010},      {"SLOT_NUMBER", 0x0011},
        {"ORBIT_LENGTH", 0x0012},   {"HBF_LENGTH", 0x0013},      {"HBF_PER_STF", 0x0014},
        {"LINK_ENABLE", 0x1000},    {"ACK_WINDOW", 0x1001},      {"TRACK_INTERVAL", 0x1002},
        {"CARD_STATUS", 0x1003},    {"LINK_SYNC", 0x1004},       {"LINK_SCANNING", 0x1005},
        {"LINK_BUSY", 0x1006},      {"RESCAN", 0x1007},          {"ACCEPTED_COUNT", 0x1008},
        {"REJECTED_COUNT", 0x1009}, {"REPORT_COUNT", 0x100a},
        {"CRC_ERROR_COUNT", 0x0100}, {"SUSPECT_COUNT", 0x0101},   {"MULTI_HOT_COUNT", 0x0102},
        {"ORBIT_MISMATCH_COUNT", 0x0103}, {"HB_MISMATCH_COUNT", 0x0104}, {"RX_STATE", 0x0105},
        {"RX_ORBIT", 0x0106},       {"RX_LAST_COMMAND", 0x0107},
        {"LATENCY_CHANGE_COUNT", 0x0200}, {"BREAK_COUNT", 0x0201}, {"TX_STATE", 0x0202},
        {"TX_ORBIT", 0x0203},       {"TX_BUNCH", 0x0204},        {"TX_LINK_STATE", 0x0205},
        {"FLASH_KEY", 0x0500},      {"FLASH_ADDRESS", 0x0501},   {"FLASH_COMMAND", 0x0502},
        {"FLASH_STATUS", 0x0503},   {"FLASH_LENGTH", 0x0504},    {"FLASH_EXPECTED_CRC", 0x0505},
        {"FLASH_CRC", 0x0506},      {"RECONFIGURE", 0x0507},     {"IMAGE_ID", 0x0508},
        {"FLASH_BUFFER", 0x0540},
    };
    static const std::map<std::string, uint32_t> link_fields = {
        {"STATE", 0x0},           {"EYE", 0x1},           {"FRAME_COUNT", 0x2},
        {"CORRECTED_COUNT", 0x3}, {"UNCORRECTABLE_COUNT", 0x4}, {"SUSPECT_COUNT", 0x5},
        {"SYNC_LOSS_COUNT", 0x6}, {"BUSY_COUNT", 0x7},    {"ACK_STROBE_COUNT", 0x8},
        {"MESSAGE_DROP_COUNT", 0x9}, {"RECORD_DROP_COUNT", 0xa}, {"SCAN_COUNT", 0xb},
        {"PROBE_COUNT", 0xc},     {"QUEUE_LEVEL", 0xd},     {"REQUEST_LEVEL", 0xe},
    };

    auto it = card.find(name);
    if (it != card.end()) return it->second;

    // per-link registers, LINKn_FIELD
    if (name.rfind("LINK", 0) == 0) {
        std::size_t underscore = name.find('_');
        if (underscore != std::string::npos && underscore > 4) {
            int link = std::atoi(name.substr(4, underscore - 4).c_str());
            auto field = link_fields.find(name.substr(underscore + 1));
            if (field != link_fields.end() && link >= 0 && link < kLinks)
                return 0x1100 + 16 * static_cast<uint32_t>(link) + field->second;
        }
    }
    return 0xffffffffu;
}

bool Testbench::write_register(const std::string& name, uint32_t value)
{
    uint32_t address = register_address(name);
    if (address == 0xffffffffu) {
        checker.fail(now(), "register map", "no address for " + name);
        return false;
    }
    RegisterPort::Result result = access(true, address, value);
    if (result.done && !result.error) eth_model.registers().set(address, value);
    return result.done && !result.error;
}

bool Testbench::read_register(const std::string& name, uint32_t& value)
{
    uint32_t address = register_address(name);
    if (address == 0xffffffffu) {
        checker.fail(now(), "register map", "no address for " + name);
        return false;
    }
    RegisterPort::Result result = access(false, address, 0);
    value = result.data;
    return result.done && !result.error;
}

}  // namespace tb

namespace tb {

HostEndpoint& Testbench::endpoint(int host, int port)
{
    std::string name = "host" + std::to_string(host) + ":" + std::to_string(port);
    if (HostEndpoint* found = hosts.find(name)) return *found;
    HostEndpoint& made = hosts.endpoint(name, 0xc0a80164u + static_cast<uint32_t>(host),
                                        static_cast<uint16_t>(40000 + 100 * host + port),
                                        ttc::eth::mac_from(0x02000000a000u + static_cast<uint64_t>(host)));

    // The host gives up well inside the repeat lifetime, as the protocol requires
    HostSettings settings;
    settings.retry_timeout = options.number("retry_us", eth_lifetime() / 5e6) * 1e6;
    settings.repeats = 3;
    settings.give_up = 4 * settings.retry_timeout;
    made.set_settings(settings);
    return made;
}

const DatagramResult* Testbench::exchange(HostEndpoint& from, const std::vector<ttc::eth::protocol::Request>& requests,
                                          double min_execution)
{
    uint16_t sequence = from.send(requests, min_execution);
    while (!from.result(sequence)->done && !timed_out_) run_for(0.5e6);
    return from.result(sequence);
}

bool Testbench::eth_settle(double limit)
{
    double end = now() + limit;
    while (now() < end && !timed_out_) {
        bool idle = true;
        for (auto& each : hosts.endpoints())
            if (!each->idle()) idle = false;
        if (idle) return true;
        run_for(1e6);
    }
    return false;
}

void Testbench::eth_wait_quarantine()
{
    double end = eth_tx_release_ + eth_lifetime() + 4e6;
    if (now() < end) {
        std::printf("  waiting for the quarantine to end at %.1f us\n", end * 1e-6);
        run_until(end);
    }
}

}  // namespace tb
