// Top-level testbench
#pragma once

#include <array>
#include <chrono>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.hpp"
#include "checker.hpp"
#include "flash_model.hpp"
#include "eth_host.hpp"
#include "pins.hpp"
#include "ttc/ttc.hpp"

namespace tb {

// Scenario parameters given as key=value words
class Options {
public:
    void set(const std::string& key, const std::string& value) { values_[key] = value; }
    bool has(const std::string& key) const { return values_.count(key) != 0; }
    std::string text(const std::string& key, const std::string& fallback) const;
    double number(const std::string& key, double fallback) const;
    const std::map<std::string, std::string>& values() const { return values_; }

private:
    std::map<std::string, std::string> values_;
};

// A free-running clock input with a frequency offset
class ClockDriver : public Source {
public:
    ClockDriver(std::function<void(int)> pin, double period, double ppm, double start);
    Time next_time() const override;
    void fire(Time now) override;
    void set_running(bool running) { running_ = running; }

private:
    std::function<void(int)> pin_;
    double half_;
    double next_;
    int level_ = 0;
    bool running_ = true;
};

// Bus master behind the register tap, driven through its public registers
class RegisterPort {
public:
    struct Result {
        bool done = false;      // the access ended, with data or with an error
        bool error = false;
        uint32_t data = 0;
        double start = 0;
        double end = 0;
    };

    bool attach(const Bench& bench, std::string& missing);
    bool attached() const { return attached_; }

    Signal valid, write, address, write_data, answers, read_data, error;
    std::string path;

private:
    bool attached_ = false;
};

// The configuration flash at the card's pins, and PROGRAMN. USRMCLK's MCLK
// stands for the clock pin, and PROGRAMN is read from the enable of the
// open-drain pad, because a two-state top-level output cannot float.
class FlashPort : public Source, public Probe {
public:
    FlashPort(Vttc_top& top, FlashTiming timing, uint64_t seed);
    bool attach(const Bench& bench);
    bool attached() const { return attached_; }
    const std::string& missing() const { return missing_; }

    Time next_time() const override;
    void fire(Time now) override;
    void sample(Time now) override;

    SpiFlash flash;
    std::function<void(double when)> on_programn;

private:
    Vttc_top& top_;
    Signal clock_;
    Signal pad_enable_;
    Signal pad_input_;
    bool attached_ = false;
    std::string missing_;
    int programn_ = 1;
    Time next_programn_ = 0;
};

// Reset of one clock domain, watched through a public signal
class ResetWatch : public Probe {
public:
    ResetWatch(std::string name, Signal signal) : name_(std::move(name)), signal_(signal) {}
    void sample(Time now) override;

    bool valid() const { return signal_.valid(); }
    bool asserted() const { return level_ != 0; }
    double last_release() const { return release_; }
    double last_assert() const { return assert_; }
    uint64_t releases() const { return releases_; }
    std::function<void(double)> on_release;
    std::function<void(double)> on_assert;

private:
    std::string name_;
    Signal signal_;
    Time next_ = 0;
    int level_ = -1;
    double release_ = -1;
    double assert_ = -1;
    uint64_t releases_ = 0;
};

// Changes of status_led, with their times
class LedWatch : public Probe {
public:
    explicit LedWatch(Vttc_top& top) : top_(top) {}
    void sample(Time now) override;

    // First time at or after from at which the bit was set, negative if never
    double first_set(int bit, double from) const;

private:
    Vttc_top& top_;
    int level_ = -1;
    std::vector<std::pair<double, int>> changes_;
};

class Testbench {
public:
    Testbench(const Options& options, int argc, char** argv);

    const Options& options;
    ttc::Random random;
    Bench bench;
    ttc::OnuStreamGenerator generator;
    Checker checker;
    OnuDriver onu;
    OutputProbe outputs;
    ClockDriver oscillator;
    ttc::eth::CardEthernetModel eth_model;
    RgmiiDriver rgmii;
    RgmiiReceiver rgmii_out;
    EthernetHosts hosts;
    std::vector<std::unique_ptr<ttc::FrontEndModel>> front_ends;
    std::vector<std::unique_ptr<ReturnDriver>> returns;
    // link_tx lines, then upstream_tx
    std::array<LineCheck, kLinks + 1> lines;
    RegisterPort port;
    std::map<std::string, std::unique_ptr<ResetWatch>> resets;
    FlashPort flash;
    LedWatch leds;
    DualBoot boot;
    std::vector<BootResult> boots;
    std::vector<double> programn_times;

    int orbit_length() const { return orbit_length_; }
    double orbit_time() const { return orbit_length_ * kBx; }
    double now() const { return static_cast<double>(bench.now()); }

    // Run with the checks advancing and progress printed
    void run_for(double duration);
    void run_until(double when);
    // Run while reading LINK_SCANNING and LINK_SYNC, so that the checker
    // sees a return link that the card scans or loses without a disturbance
    void run_watching(double duration);
    // run_watching unless the case sets watch_links=0
    void run_traffic(double duration);
    uint64_t link_samples() const { return link_samples_; }

    // A disturbance of the whole card (power-on, a tx or ctrl reset, a clock
    // loss), which ends at the next wait_ready that succeeds
    std::size_t disturb_card(double begin, const std::string& reason);
    double last_link_start() const;

    // Card not busy for a while and every front-end in SYNC
    bool ready() const;
    std::string readiness() const;
    void dump_registers();
    // Run until ready, marking the time before as a hard window
    bool wait_ready(double timeout, const std::string& reason);
    double ready_since() const { return ready_since_; }
    // Every change of STATUS that wait_ready saw, with its time
    const std::vector<std::pair<double, uint32_t>>& status_trail() const { return status_trail_; }

    // Register access, running the simulation until it ends
    RegisterPort::Result access(bool write, uint32_t address, uint32_t data, double timeout = 20e6);

    // Ethernet: an endpoint of a host, created on first use, and one datagram
    // from it, run until its answer or its give-up
    HostEndpoint& endpoint(int host, int port = 0);
    const DatagramResult* exchange(HostEndpoint& from, const std::vector<ttc::eth::protocol::Request>& requests,
                                   double min_execution = 0);
    // Run until every endpoint has its answers
    bool eth_settle(double limit);
    // Run until the quarantine after the last eth_tx release has passed
    void eth_wait_quarantine();
    double eth_lifetime() const { return eth_model.timing().lifetime; }
    double eth_tx_release() const { return eth_tx_release_; }
    bool write_register(const std::string& name, uint32_t value);
    bool read_register(const std::string& name, uint32_t& value);
    uint32_t register_address(const std::string& name) const;

    // TRACK_INTERVAL took a new value between the two times
    void track_interval_set(int code, double from, double to);
    int track_interval() const { return track_interval_; }

    void power_on_reset(double hold);

    // Configuration from the flash. Until it is allowed, PROGRAMN low is a failure.
    void allow_configuration(double configuration_time) { configuration_time_ = configuration_time; }
    // PROGRAMN may fall only after an accepted RECONFIGURE
    void expect_programn(bool expected) { programn_expected_ = expected; }
    bool configured() const { return configured_; }
    // The card stops as its I/O float, and a hard window opens until close_stop_window
    void card_stop(double when, const std::string& reason, double lead = 0);
    // The configuration engine loads from the flash and, if an image loads, releases the card
    const BootResult& card_start();
    void power_cycle(double off_time);
    void close_stop_window(double end);
    // A stop that the case knows is coming opens a hard window ahead of it
    void open_stop_window(double when, const std::string& reason);
    // Flash instructions that end before this time may go unexecuted
    void excuse_flash_until(double when) { flash_excused_until_ = when; }
    // reset_n pulse in traffic, a disturbance of the whole card
    void reset_pulse(double hold);
    bool started() const { return started_; }
    bool gave_up() const { return gave_up_; }
    void set_started() { started_ = true; }

    // First public signal found among the names, under TOP.ttc_top
    Signal find_signal(const std::vector<std::string>& names) const;
    // Run until a signal reads a value, false on time-out
    bool wait_for(const Signal& signal, uint64_t value, double timeout, double step = 2000);
    ResetWatch* reset_watch(const std::string& domain);

    // Trigger codes drawn for the scenario, one per BX
    uint16_t draw_code(uint32_t orbit, int bunch);
    void set_multi_hot_probability(double probability) { multi_hot_ = probability; }
    void force_code(uint32_t orbit, int bunch, uint16_t code) { forced_[{orbit, bunch}] = code; }

    // Scenario result
    void expect(bool condition, const std::string& what);
    bool timed_out() const { return timed_out_; }
    int failures() const { return static_cast<int>(checker.totals().failures); }
    void report_progress(bool force = false);
    void report_latency() const;

private:
    void upstream_bit(int bit, double start);
    void check_flash_instruction(const FlashInstruction& instruction);
    void check_wall_clock();

    int orbit_length_;
    double wall_limit_;
    std::chrono::steady_clock::time_point wall_start_;
    std::chrono::steady_clock::time_point last_progress_;
    bool timed_out_ = false;
    std::array<BitClock, kLinks> link_bits_;
    BitClock upstream_bits_;
    ttc::Delineator12 upstream_delineator_;
    int upstream_quiet_ = 0;
    bool started_ = false;
    bool gave_up_ = false;
    std::size_t power_window_ = 0;
    bool power_window_open_ = true;
    double ready_since_ = -1;
    std::vector<std::pair<double, uint32_t>> status_trail_;
    double multi_hot_ = 0;
    std::map<std::pair<uint32_t, int>, uint16_t> forced_;
    ttc::Random code_random_;
    void end_card_disturbances();

    std::vector<std::pair<std::size_t, double>> card_disturbances_;

    double eth_tx_release_ = -1;
    std::array<std::size_t, kLinks> blind_span_{};
    std::array<bool, kLinks> blind_{};
    double last_sample_ = -1;
    uint64_t link_samples_ = 0;
    double configuration_time_ = -1;
    bool programn_expected_ = false;
    bool configured_ = true;
    std::vector<std::size_t> stop_windows_;
    double flash_excused_until_ = -1;
    int track_interval_ = ttc::kTrackIntervalDefault;
};

}  // namespace tb
