// Ethernet unit testbench
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "Veth_unit.h"
#include "eth_host.hpp"
#include "protocol_cases.hpp"
#include "ttc/random.hpp"
#include "verilated.h"

namespace {

namespace protocol = ttc::eth::protocol;
using protocol::Request;
using tb::Time;
using ttc::eth::Bytes;
using ttc::eth::Mac;

constexpr double kUs = 1e6;
constexpr double kEthPeriod = 8000;
constexpr double kCtrlPeriod = 20000;
constexpr double kTxPeriod = 1e6 / 120.237;

// Options given as key=value words, plusargs for the primitive models
std::map<std::string, std::string> options;
int argument_count = 0;
char** arguments = nullptr;

double option(const std::string& key, double fallback)
{
    auto it = options.find(key);
    return it == options.end() ? fallback : std::atof(it->second.c_str());
}

std::string option_text(const std::string& key, const std::string& fallback)
{
    auto it = options.find(key);
    return it == options.end() ? fallback : it->second;
}

// A clock with work just before and just after each rising edge
struct Clock {
    std::string name;
    double period;
    double next;
    int level = 0;
    bool running = true;
    std::function<void(int)> pin;
    std::vector<std::function<void()>> before, after;
};

uint32_t ip_of(int host) { return 0xc0a80164u + static_cast<uint32_t>(host); }
Mac mac_of(int host) { return ttc::eth::mac_from(0x02000000a000u + static_cast<uint64_t>(host)); }

class Bench {
    // The design comes first, since the pin drivers below set its inputs as they start
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Veth_unit> top_;

public:
    explicit Bench(uint64_t seed);
    ~Bench() { top_->final(); }

    void run_until(double end);
    void run_for(double span) { run_until(now_ + span); }
    double now() const { return now_; }
    void at(double when, std::function<void()> action) { actions_.emplace(std::max(when, now_), std::move(action)); }

    void fail(double when, const std::string& kind, const std::string& message)
    {
        ++failures_;
        if (failures_ <= 40) std::printf("FAIL at %.3f us: %s: %s\n", when * 1e-6, kind.c_str(), message.c_str());
    }
    void expect(bool condition, const std::string& what)
    {
        if (!condition) fail(now_, "scenario", what);
    }
    int failures() const { return failures_; }

    // Wait until every endpoint is idle
    bool settle(double limit);
    // One datagram from an endpoint, run until its answer or give-up
    const tb::DatagramResult* exchange(tb::HostEndpoint& host, const std::vector<Request>& requests,
                                       double limit = 2000 * kUs);

    // Resets
    void reset_eth_tx(double length);
    void reset_eth_rx(double length);

    Veth_unit& top() { return *top_; }
    ttc::Random random;
    ttc::eth::CardEthernetModel model;
    tb::RgmiiDriver driver;
    tb::RgmiiReceiver receiver;
    tb::EthernetHosts hosts;
    std::map<std::string, bool> domain_stopped;

    // Front-end stand-ins
    struct FrontEnd {
        bool synchronized = false;
        std::optional<uint8_t> kept;
        uint8_t kept_status = 0;
        uint32_t kept_data = 0;
        std::map<uint16_t, uint32_t> registers;
        int drop_requests = 0;
        int drop_replies = 0;
        double delay = 2 * kUs;
        bool hold = false;
        std::vector<std::array<uint32_t, 4>> held;
        uint64_t executions = 0;
    };
    std::function<void(int link, uint8_t operation, uint8_t sequence, uint16_t address, uint32_t data, bool lost)>
        on_message;
    std::function<void(int link, uint8_t operation, uint16_t address, uint32_t data)> on_execution;
    // Card registers outside the eth block, kept by the bus stand-in
    uint32_t bus_value(uint32_t address);
    void clear_domain(const std::string& domain);
    void release_replies(int link);
    std::array<FrontEnd, 16> front_ends;

    // History stand-in, one decision per BX with a code
    struct Decision {
        uint32_t orbit;
        int bunch;
        int index;
        bool sent;
        int causes;
    };
    std::vector<Decision> decisions;
    int orbit_length = 64;
    uint32_t tx_orbit = 1000;
    uint64_t orbits_started = 0;
    int bunch() const { return bunch_; }

    // Link block stand-in on the rec port: the source offers a record after
    // a tx_clk edge, and each record that moves is reported with its orbit
    struct Record {
        int link;
        int type;
        uint64_t data;
    };
    std::function<std::optional<Record>()> record_source;
    std::function<void(const Record& record, uint32_t orbit)> record_moved;

private:
    void ctrl_before();
    void ctrl_after();
    void tx_before();
    void tx_after();

    std::vector<std::unique_ptr<Clock>> clocks_;
    std::multimap<double, std::function<void()>> actions_;
    double now_ = 0;
    int failures_ = 0;

public:
    double eth_tx_asserted_ = -1;

private:

    // ctrl bus stand-in
    struct BusSample {
        bool valid;
        bool write;
        uint32_t address;
        uint32_t data;
    } bus_{};
    enum class BusState { Idle, Active, Answered } bus_state_ = BusState::Idle;
    int bus_count_ = 0;
    int bus_latency_ = 0;
    bool bus_timeout_ = false;
    ttc::eth::RegisterModel registers_ = ttc::eth::RegisterModel::card();
    std::map<uint32_t, uint32_t> bus_values_;
    bool bus_ready_pulse_ = false;

    // tx_clk stand-ins
    bool req_valid_ = false, req_moves_ = false;
    uint16_t space_seen_ = 0;
    bool request_rst_ = true;
    struct Message {
        int link;
        uint8_t seq, op;
        uint16_t address;
        uint32_t data;
    } req_{};
    bool rep_ready_ = false;
    std::deque<std::pair<double, std::array<uint32_t, 4>>> replies_;   // due time, link seq status data
    bool rep_valid_ = false;
    bool rec_pending_ = false, rec_moves_ = false;
    Record rec_{};
    uint32_t rec_orbit_ = 0;
    int tx_phase_ = 0;
    int bc0_seen_ = 0;
    int bunch_ = 0;
};

Bench::Bench(uint64_t seed)
    : context_(new VerilatedContext),
      top_([this] {
          context_->commandArgs(argument_count, arguments);
          context_->timeunit(-12);
          context_->timeprecision(-12);
          return new Veth_unit(context_.get(), "TOP");
      }()),
      random(seed),
      model({ttc::eth::mac_from(0x024e54544300), 0xc0a8010a, ttc::eth::kRegisterPort}, ttc::eth::ProtocolTiming{}),
      driver([this](int level) { top_->eth_rx_clk = static_cast<uint8_t>(level); },
             [this](int level) { top_->rgmii_rx_ctl = static_cast<uint8_t>(level); },
             [this](int level) { top_->rgmii_rxd = static_cast<uint8_t>(level); },
             [&] {
                 tb::RgmiiTiming timing;
                 timing.ppm = option("phy_ppm", (random.uniform() * 2 - 1) * 100);
                 double skew = option("skew_ps", 400);
                 for (double& each : timing.skew) each = (random.uniform() * 2 - 1) * skew;
                 timing.start = 3000 + random.uniform() * 8000;
                 return timing;
             }()),
      receiver([this] { return top_->rgmii_txc; }, [this] { return top_->rgmii_tx_ctl; },
               [this] { return top_->rgmii_txd; }, tb::RgmiiReceiveLimits{}),
      hosts(driver, model, [this](double when, std::function<void()> action) { at(when, std::move(action)); },
            [this] { return now_; })
{
    Veth_unit& top = *top_;
    top.eth_rx_rst = top.eth_tx_rst = top.tx_rst = top.tx_timing_rst = top.ctrl_hard_rst = 1;
    top.sc_req_space = 0xffff;
    top.rec_valid = 0;

    ttc::eth::ProtocolTiming& timing = model.timing();
    timing.lifetime = option("lifetime_cycles", 62500) * kEthPeriod;
    timing.intake_max = 30 * kUs;
    timing.margin = 2 * kUs;
    timing.reply_timeout = 1000 * kUs;

    model.on_fail = [this](double when, const std::string& kind, const std::string& message) {
        fail(when, kind, message);
    };
    receiver.on_fail = model.on_fail;
    receiver.excused = [this](double when) {
        return top_->eth_tx_rst || (eth_tx_asserted_ >= 0 && when - eth_tx_asserted_ < 20000);
    };
    receiver.on_frame = [this](const tb::SeenFrame& frame) {
        bool cut = !frame.fcs_ok && top_->eth_tx_rst;
        if (option("trace_eth", 0) != 0) {
            ttc::eth::ParsedFrame parsed = ttc::eth::parse_frame(frame.bytes);
            std::string payload;
            for (std::size_t i = 0; i < parsed.udp_payload.size() && i < 24; ++i) {
                char hex[4];
                std::snprintf(hex, sizeof hex, "%02x", parsed.udp_payload[i]);
                payload += hex;
            }
            std::printf("  %.3f us: card frame of %zu bytes, type 0x%04x, to port %u: %s\n", frame.end * 1e-6,
                        frame.bytes.size(), parsed.type, parsed.destination_port, payload.c_str());
        }
        hosts.card_frame(frame, cut);
    };
    model.on_other_udp = [](double, const ttc::eth::ParsedFrame&) { return true; };
    hosts.trace = option("trace_eth", 0) != 0;

    // Clocks of the card: eth_tx_clk and its 90-degree copy, ctrl_clk, tx_clk
    double osc = 1 + option("osc_ppm", 0) * 1e-6;
    auto clock = [this](const std::string& name, double period, double start, std::function<void(int)> pin) {
        clocks_.emplace_back(new Clock{name, period, start, 0, true, std::move(pin), {}, {}});
        return clocks_.back().get();
    };
    clock("eth_tx_clk", kEthPeriod / osc, 1000, [this](int level) { top_->eth_tx_clk = static_cast<uint8_t>(level); });
    clock("eth_tx_clk90", kEthPeriod / osc, 3000, [this](int level) { top_->eth_tx_clk90 = static_cast<uint8_t>(level); });
    Clock* ctrl = clock("ctrl_clk", kCtrlPeriod / osc, 1000, [this](int level) { top_->ctrl_clk = static_cast<uint8_t>(level); });
    Clock* tx = clock("tx_clk", kTxPeriod, 1700 + random.uniform() * 5000,
                      [this](int level) { top_->tx_clk = static_cast<uint8_t>(level); });
    ctrl->before.push_back([this] { ctrl_before(); });
    ctrl->after.push_back([this] { ctrl_after(); });
    tx->before.push_back([this] { tx_before(); });
    tx->after.push_back([this] { tx_after(); });
    orbit_length = static_cast<int>(option("orbit_length", 64));
}

void Bench::run_until(double end)
{
    while (now_ < end && !context_->gotFinish()) {
        double next = end;
        if (top_->eventsPending()) next = std::min(next, static_cast<double>(top_->nextTimeSlot()));
        for (auto& clock : clocks_)
            if (clock->running) next = std::min(next, clock->next);
        next = std::min(next, static_cast<double>(driver.next_time()));
        if (!actions_.empty()) next = std::min(next, actions_.begin()->first);
        next = std::max(next, now_);
        now_ = next;
        Time time = static_cast<Time>(std::llround(now_));
        context_->time(time);

        std::vector<Clock*> rising;
        for (auto& clock : clocks_) {
            if (!clock->running || clock->next > now_ + 0.5) continue;
            clock->level ^= 1;
            if (clock->level) {
                for (auto& work : clock->before) work();
                rising.push_back(clock.get());
            }
            clock->pin(clock->level);
            clock->next += clock->period / 2;
        }
        while (driver.next_time() <= time) driver.fire(time);
        while (!actions_.empty() && actions_.begin()->first <= now_ + 0.5) {
            auto action = std::move(actions_.begin()->second);
            actions_.erase(actions_.begin());
            action();
        }
        top_->eval();
        receiver.sample(time);
        if (!rising.empty()) {
            for (Clock* clock : rising)
                for (auto& work : clock->after) work();
            top_->eval();
        }
        model.advance(now_);
    }
}

// ctrl bus stand-in: registers of the card outside the eth block

void Bench::ctrl_before()
{
    bus_ = {top_->bus_valid != 0, top_->bus_write != 0, top_->bus_addr, top_->bus_wdata};
}

void Bench::ctrl_after()
{
    Veth_unit& top = *top_;
    if (bus_ready_pulse_) {
        top.bus_ready = 0;
        bus_ready_pulse_ = false;
    }
    if (top.ctrl_hard_rst) {
        bus_state_ = BusState::Idle;
        return;
    }
    if (bus_state_ == BusState::Answered && !bus_.valid) bus_state_ = BusState::Idle;
    if (bus_state_ == BusState::Idle && bus_.valid) {
        const ttc::eth::RegisterModel::Entry* entry = registers_.find(bus_.address);
        std::string domain = entry ? entry->domain : "ctrl";
        bus_timeout_ = domain_stopped[domain];
        bus_latency_ = bus_timeout_ ? 256 : 2 + static_cast<int>(random.below(6));
        bus_count_ = 0;
        bus_state_ = BusState::Active;
    }
    if (bus_state_ != BusState::Active) return;

    // A request that falls before its answer is withdrawn
    if (!bus_.valid) {
        bus_state_ = BusState::Idle;
        return;
    }
    if (++bus_count_ < bus_latency_) return;

    bool error = true;
    uint32_t data = 0;
    const ttc::eth::RegisterModel::Entry* entry = registers_.find(bus_.address);
    if (!bus_timeout_ && entry && entry->name != "unmapped") {
        if (bus_.write) {
            int valid = entry->check ? entry->check(bus_.data) : 1;
            error = entry->access == ttc::eth::RegisterModel::Access::ReadOnly || valid == 0;
            if (!error && entry->access == ttc::eth::RegisterModel::Access::ReadWrite) bus_values_[bus_.address] = bus_.data;
        } else {
            error = false;
            auto known = bus_values_.find(bus_.address);
            if (known != bus_values_.end()) data = known->second;
            else if (entry->access == ttc::eth::RegisterModel::Access::WriteOnly) data = 0;
            else if (entry->value) data = *entry->value;
            else data = bus_.address * 0x01010101u;
        }
    }
    top.bus_ready = 1;
    top.bus_error = error;
    top.bus_timeout = bus_timeout_;
    top.bus_rdata = data;
    bus_ready_pulse_ = true;
    bus_state_ = BusState::Answered;
}

// tx_clk stand-ins: link messages, and the trigger decisions for the history

void Bench::tx_before()
{
    Veth_unit& top = *top_;
    req_valid_ = top.sc_req_valid != 0;
    req_ = {top.sc_req_link, top.sc_req_seq, top.sc_req_op, top.sc_req_addr, top.sc_req_data};
    rep_ready_ = top.sc_rep_ready != 0;

    // Follow the unit's flag and reset copies through this edge
    // A request moves when the flag of its link, registered at the edge
    // before, is set and the copy of tx_rst, released one edge after it, is
    // clear.
    bool copy = request_rst_ || top.tx_rst;
    req_moves_ = req_valid_ && !copy && (space_seen_ >> req_.link & 1);
    space_seen_ = copy ? 0 : top.sc_req_space;
    request_rst_ = top.tx_rst;

    // A record moves in the orbit that runs up to this edge
    rec_moves_ = top.rec_valid && top.rec_ready;
    rec_orbit_ = tx_orbit;
}

void Bench::tx_after()
{
    Veth_unit& top = *top_;
    if (top.tx_rst) {
        replies_.clear();
        top.sc_rep_valid = 0;
        rep_valid_ = false;
    }

    // The link block takes messages from the second BX 0 after a tx reset, as
    // its TIMING sender needs one whole orbit before it opens request slots
    if (top.tx_rst) bc0_seen_ = 0;
    top.sc_req_open = !top.tx_rst && bc0_seen_ >= 2;

    // Answer a request that moved
    if (req_moves_) {
        FrontEnd& front_end = front_ends[static_cast<std::size_t>(req_.link)];
        bool lost = front_end.drop_requests > 0;
        if (lost) --front_end.drop_requests;
        if (on_message) on_message(req_.link, req_.op, req_.seq, req_.address, req_.data, lost);
        std::array<uint32_t, 4> reply = {static_cast<uint32_t>(req_.link), req_.seq, 0, 0};
        if (!lost) {
            if (req_.op == 3) {
                front_end.synchronized = true;
                front_end.kept.reset();
            } else if (!front_end.synchronized) {
                reply[2] = 1;
            } else if (front_end.kept && *front_end.kept == req_.seq) {
                reply[2] = front_end.kept_status;
                reply[3] = front_end.kept_data;
            } else if (req_.op == 1 || req_.op == 2) {
                if (req_.op == 2) front_end.registers[req_.address] = req_.data;
                reply[3] = req_.op == 2 ? req_.data : front_end.registers[req_.address];
                ++front_end.executions;
                model.ledger().executed(req_.link, req_.op, req_.address, req_.data, reply[3]);
                if (on_execution) on_execution(req_.link, req_.op, req_.address, req_.data);
                front_end.kept = req_.seq;
                front_end.kept_status = 0;
                front_end.kept_data = reply[3];
            } else {
                reply[2] = 2;
            }
            if (front_end.drop_replies > 0) --front_end.drop_replies;
            else if (front_end.hold) front_end.held.push_back(reply);
            else replies_.push_back({now_ + front_end.delay, reply});
        }
    }

    // Give each framer space most of the time
    uint16_t space = 0;
    for (int link = 0; link < 16; ++link)
        if (random.below(8) != 0) space = static_cast<uint16_t>(space | 1u << link);
    top.sc_req_space = space;

    // Replies in order of their due time
    if (rep_valid_ && rep_ready_) {
        replies_.pop_front();
        rep_valid_ = false;
    }
    std::stable_sort(replies_.begin(), replies_.end(),
                     [](const auto& a, const auto& b) { return a.first < b.first; });
    if (!rep_valid_ && !replies_.empty() && replies_.front().first <= now_ && !top.tx_rst) {
        const auto& reply = replies_.front().second;
        top.sc_rep_link = reply[0] & 0xf;
        top.sc_rep_seq = reply[1] & 0xff;
        top.sc_rep_status = reply[2] & 0xf;
        top.sc_rep_data = reply[3];
        rep_valid_ = true;
    }
    top.sc_rep_valid = rep_valid_;

    // Offer the next record once the last one moved
    if (rec_moves_) {
        rec_pending_ = false;
        if (record_moved) record_moved(rec_, rec_orbit_);
    }
    if (!rec_pending_ && record_source && !top.tx_rst) {
        if (std::optional<Record> next = record_source()) {
            rec_ = *next;
            rec_pending_ = true;
            top.rec_link = static_cast<uint8_t>(rec_.link);
            top.rec_type = static_cast<uint8_t>(rec_.type);
            top.rec_data = rec_.data;
        }
    }
    top.rec_valid = rec_pending_;

    // One BX every three tx_clk cycles, a decision on the code of each BX
    top.tx_bx_strobe = 0;
    top.links_strobe = 0;
    top.accepted = 0;
    top.rejected = 0;
    if (top.tx_timing_rst) return;
    if (++tx_phase_ < 3) return;
    tx_phase_ = 0;
    bunch_ = (bunch_ + 1) % orbit_length;
    if (bunch_ == 0) {
        ++tx_orbit;
        ++orbits_started;
    }
    top.tx_bx_strobe = 1;
    top.links_strobe = 1;
    top.tx_bc0 = bunch_ == 0;
    if (bunch_ == 0 && !top.tx_rst && bc0_seen_ < 2) ++bc0_seen_;
    top.tx_bunch = static_cast<uint16_t>(bunch_);
    top.tx_orbit = tx_orbit;

    // Busy causes change now and then
    if (random.below(50) == 0) {
        top.busy_holdover = random.chance(0.1);
        top.busy_calibration = random.chance(0.1);
        top.busy_downlink = random.chance(0.1);
        top.card_busy = top.busy_holdover || top.busy_calibration || top.busy_downlink || random.chance(0.2);
    }
    int index = bunch_ == 0 ? 1 + static_cast<int>(random.below(2)) : 3 + static_cast<int>(random.below(9));
    bool sent = bunch_ == 0 || !top.card_busy;
    if (option("history", 1) != 0 && (bunch_ == 0 || random.below(4) != 0)) {
        top.accepted = sent;
        top.rejected = !sent;
        top.accepted_index = static_cast<uint8_t>(index);
        if (!top.tx_rst)
            decisions.push_back({tx_orbit, bunch_, index, sent,
                                 top.busy_holdover | top.busy_calibration << 1 | top.busy_downlink << 2});
    }
}

uint32_t Bench::bus_value(uint32_t address)
{
    auto known = bus_values_.find(address);
    if (known != bus_values_.end()) return known->second;
    const ttc::eth::RegisterModel::Entry* entry = registers_.find(address);
    return entry && entry->value ? *entry->value : 0;
}

void Bench::clear_domain(const std::string& domain)
{
    for (auto it = bus_values_.begin(); it != bus_values_.end();) {
        const ttc::eth::RegisterModel::Entry* entry = registers_.find(it->first);
        if (entry && entry->domain == domain) it = bus_values_.erase(it);
        else ++it;
    }
    model.registers().reset_domain(domain);
}

void Bench::release_replies(int link)
{
    FrontEnd& front_end = front_ends[static_cast<std::size_t>(link)];
    for (const auto& reply : front_end.held) replies_.push_back({now_, reply});
    front_end.held.clear();
}

bool Bench::settle(double limit)
{
    double end = now_ + limit;
    while (now_ < end) {
        bool idle = true;
        for (auto& endpoint : hosts.endpoints())
            if (!endpoint->idle()) idle = false;
        if (idle) return true;
        run_for(1 * kUs);
    }
    return false;
}

const tb::DatagramResult* Bench::exchange(tb::HostEndpoint& host, const std::vector<Request>& requests, double limit)
{
    uint16_t sequence = host.send(requests);
    double end = now_ + limit;
    while (now_ < end && !host.result(sequence)->done) run_for(1 * kUs);
    const tb::DatagramResult* result = host.result(sequence);
    if (!result->done) fail(now_, "scenario", host.name() + " seq " + std::to_string(sequence) + " not answered");
    return result;
}

void Bench::reset_eth_tx(double length)
{
    double asserted = now_;
    eth_tx_asserted_ = now_;
    top_->eth_tx_rst = 1;
    model.eth_tx_reset(asserted, -1);
    run_for(length);
    top_->eth_tx_rst = 0;
    model.eth_tx_reset(asserted, now_);
}

void Bench::reset_eth_rx(double length)
{
    double asserted = now_;
    top_->eth_rx_rst = 1;
    model.eth_rx_reset(asserted, -1);
    run_for(length);
    top_->eth_rx_rst = 0;
    model.eth_rx_reset(asserted, now_);
}

// Scenarios

tb::HostEndpoint& host(Bench& bench, int index)
{
    std::string name = std::string(1, static_cast<char>('A' + index));
    if (tb::HostEndpoint* found = bench.hosts.find(name)) return *found;
    tb::HostEndpoint& endpoint = bench.hosts.endpoint(name, ip_of(index), static_cast<uint16_t>(40000 + index),
                                                      mac_of(index));
    tb::HostSettings settings;
    settings.retry_timeout = option("retry_us", 40) * kUs;
    settings.give_up = 4 * settings.retry_timeout;
    endpoint.set_settings(settings);
    return endpoint;
}

void start(Bench& bench)
{
    bench.model.eth_tx_reset(0, -1);
    bench.run_for(2 * kUs);
    Veth_unit& top = bench.top();
    top.ctrl_hard_rst = 0;
    top.tx_timing_rst = 0;
    top.tx_rst = 0;
    top.eth_rx_rst = 0;
    top.eth_tx_rst = 0;
    bench.model.eth_tx_reset(0, bench.now());
    for (auto& front_end : bench.front_ends) front_end.delay = option("front_end_delay_us", 2) * kUs;

    // Request datagrams get RETRY_LATER for the repeat lifetime after the release
    tb::HostEndpoint& probe = host(bench, 7);
    probe.set_settings({10 * kUs, 1, 20 * kUs});
    uint16_t early = probe.send({protocol::reg_read(0)});
    bench.run_for(30 * kUs);
    bench.expect(probe.result(early)->retry_answers >= 1, "RETRY_LATER in the quarantine after power-up");
    bench.run_until(bench.model.timing().lifetime + 10 * kUs);
    std::printf("  quarantine over at %.1f us\n", bench.now() * 1e-6);
}

uint32_t read_word(Bench& bench, uint32_t address)
{
    const tb::DatagramResult* result = bench.exchange(host(bench, 0), {protocol::reg_read(address)});
    if (!result->done || result->header != 0 || result->reply.replies.empty()) return 0xffffffffu;
    return result->reply.replies[0].data.empty() ? 0xffffffffu : result->reply.replies[0].data[0];
}

void basic(Bench& bench)
{
    start(bench);
    tb::HostEndpoint& a = host(bench, 0);

    // ARP and ping, one for the card and one for another address
    std::printf("  ARP and ping\n");
    bench.hosts.arp(a.mac(), a.endpoint().ip, 0xc0a8010a);
    bench.hosts.arp(a.mac(), a.endpoint().ip, 0xc0a8010b);
    bench.hosts.ping(a.mac(), a.endpoint().ip, 0xc0a8010a, 77, 1, Bytes(56, 0x3c));
    bench.hosts.ping(a.mac(), a.endpoint().ip, 0xc0a8010a, 77, 2, Bytes(1472 - 8, 0x5a));
    bench.run_for(100 * kUs);
    bench.expect(bench.hosts.arp_replies() == 1, "one ARP reply, got " + std::to_string(bench.hosts.arp_replies()));
    bench.expect(bench.hosts.echo_replies() == 2, "two echo replies, got " + std::to_string(bench.hosts.echo_replies()));

    // Card registers through the bus, the eth block in the unit
    std::printf("  register reads and writes\n");
    bench.expect(read_word(bench, 0x0000) == 0x54544301, "CARD_ID");
    bench.expect(read_word(bench, 0x0400) == 0x024e, "MAC_ADDRESS_HIGH default");
    bench.expect(read_word(bench, 0x0401) == 0x54544300, "MAC_ADDRESS_LOW default");
    bench.expect(read_word(bench, 0x0402) == 0xc0a8010a, "IP_ADDRESS default");
    bench.expect(read_word(bench, 0x0403) == 50000000, "LIMIT_RATE default");
    const tb::DatagramResult* result = bench.exchange(
        a, {protocol::reg_write(0x0011, 9), protocol::reg_read(0x0011), protocol::reg_write(0x0012, 578),
            protocol::reg_write(0x0000, 1), protocol::reg_read(0x0300), protocol::reg_write(0x0407, 0),
            protocol::reg_read(0x0407)});
    bench.expect(result->done && result->header == 0, "mixed datagram accepted");

    // Front-end requests on four links
    std::printf("  front-end requests\n");
    std::vector<Request> fe;
    for (int link = 0; link < 4; ++link) {
        fe.push_back(protocol::fe_write(link, 0x20, 0xc0de0000u + static_cast<uint32_t>(link)));
        fe.push_back(protocol::fe_read(link, 0x20));
    }
    bench.model.set_link_statuses(0, ttc::eth::status_bit(protocol::Status::Unavailable));
    for (int link = 1; link < 16; ++link)
        bench.model.set_link_statuses(link, ttc::eth::status_bit(protocol::Status::Unavailable));
    bench.run_for(60 * kUs);
    result = bench.exchange(a, fe);
    bench.expect(result->done && result->header == 0, "front-end datagram accepted");
    int ok = 0;
    for (const auto& reply : result->reply.replies) ok += reply.status == 0;
    std::printf("  %d of %zu front-end requests OK\n", ok, fe.size());
    bench.expect(ok == static_cast<int>(fe.size()), "every front-end request OK once the links are synchronized");
    for (int link = 0; link < 16; ++link) bench.model.set_link_statuses(link, 0);

    // A lost reply and its repeat, answered from the cache
    std::printf("  lost reply and repeat\n");
    tb::HostEndpoint& b = host(bench, 1);
    uint16_t sequence = b.last_sequence() + 1;
    b.drop_reply(sequence);
    uint64_t before = bench.front_ends[5].executions;
    b.send({protocol::fe_write(5, 0x30, 0x5eed)});
    bench.settle(2000 * kUs);
    const tb::DatagramResult* repeated = b.result(sequence);
    bench.expect(repeated->done && repeated->header == 0 && repeated->sends >= 2, "repeat answered");
    bench.expect(bench.front_ends[5].executions == before + 1, "front-end write executed once");

    // A fifth endpoint while four entries are live
    std::printf("  fifth endpoint\n");
    for (int i = 2; i < 4; ++i) bench.exchange(host(bench, i), {protocol::reg_read(0)});
    tb::HostEndpoint& e = host(bench, 4);
    uint16_t fifth = e.send({protocol::fe_write(6, 0x40, 0xfeed)});
    bench.run_for(50 * kUs);
    const tb::DatagramResult* waiting = e.result(fifth);
    bench.expect(waiting->retry_answers >= 1, "fifth endpoint answered RETRY_LATER");
    bench.expect(bench.front_ends[6].executions == 0, "nothing of the fifth endpoint executed");

    // A malformed datagram
    protocol::RequestDatagram bad;
    bad.sequence = 900;
    bad.requests = {protocol::stats_read(0, 400)};
    host(bench, 0).send_raw(protocol::encode(bad));
    bench.run_for(50 * kUs);

    // History read-back
    std::printf("  history read-back\n");
    std::vector<Request> history;
    for (uint32_t slot = 0; slot < 24; ++slot) history.push_back(protocol::history_read(4 * slot, 4));
    result = bench.exchange(host(bench, 0), history);
    int valid = 0, matched = 0;
    std::map<uint32_t, const Bench::Decision*> by_number;
    for (std::size_t i = 0; i < bench.decisions.size(); ++i) by_number[static_cast<uint32_t>(i)] = &bench.decisions[i];
    int offset = 1 << 30;
    for (const auto& reply : result->reply.replies) {
        if (reply.status != 0 || reply.data.size() != 4 || !(reply.data[3] >> 31)) continue;
        ++valid;
        uint32_t number = reply.data[3] & 0x7fffffff;
        auto expected = by_number.find(number);
        if (expected == by_number.end()) continue;
        const Bench::Decision& decision = *expected->second;
        int index = static_cast<int>(reply.data[1] >> 16 & 0x1f);
        int choice = static_cast<int>(reply.data[1] >> 24 & 3);
        int stamp = static_cast<int>(reply.data[0]) * bench.orbit_length + static_cast<int>(reply.data[1] & 0xfff);
        int wanted = static_cast<int>(decision.orbit) * bench.orbit_length + decision.bunch;
        if (offset == 1 << 30) offset = stamp - wanted;
        bool same = index == decision.index && choice == (decision.sent ? 1 : 2) && stamp - wanted == offset;
        matched += same;
        if (!same)
            bench.fail(bench.now(), "history",
                       "entry " + std::to_string(number) + ": index " + std::to_string(index) + " decision " +
                           std::to_string(choice) + ", expected " + std::to_string(decision.index) + " " +
                           (decision.sent ? "sent" : "rejected"));
    }
    std::printf("  %d valid history entries read, %d match the decisions, stamp offset %d BX\n", valid, matched,
                offset == 1 << 30 ? 0 : offset);
    bench.expect(valid >= 20 && matched == valid, "history entries");
    bench.expect(std::abs(offset) <= 2, "history stamps within 2 BX");
}

void resets(Bench& bench)
{
    start(bench);
    tb::HostEndpoint& a = host(bench, 0);
    bench.run_for(60 * kUs);
    bench.exchange(a, {protocol::reg_read(0)});

    // eth_rx alone in mid-traffic
    std::printf("  eth_rx reset in traffic\n");
    for (int i = 0; i < 6; ++i) a.send({protocol::reg_read(0x0011), protocol::fe_write(2, 0x10, static_cast<uint32_t>(i))});
    bench.run_for(3 * kUs);
    bench.reset_eth_rx(1 * kUs);
    bench.expect(bench.settle(3000 * kUs), "traffic ends after the eth_rx reset");
    const tb::DatagramResult* first = bench.exchange(a, {protocol::reg_read(0x0000)});
    bench.expect(first->done && first->header == 0, "access right after the eth_rx reset");

    // eth_tx alone in mid-traffic, then the quarantine
    std::printf("  eth_tx reset in traffic\n");
    for (int i = 0; i < 6; ++i) a.send({protocol::fe_write(3, 0x10, static_cast<uint32_t>(i))});
    bench.run_for(5 * kUs);
    bench.reset_eth_tx(1 * kUs);
    double released = bench.now();
    uint16_t sequence = a.send({protocol::reg_read(0x0000)});
    bench.run_for(40 * kUs);
    const tb::DatagramResult* held = a.result(sequence);
    bench.expect(held->retry_answers >= 1 || !held->done, "RETRY_LATER inside the quarantine");
    bench.settle(4000 * kUs);
    std::printf("  quarantine ended, last datagram answered %.1f us after the release\n",
                (a.result(a.last_sequence())->answered - released) * 1e-6);
    const tb::DatagramResult* after = bench.exchange(a, {protocol::reg_read(0x0000)});
    bench.expect(after->done && after->header == 0, "access after the quarantine");
}

void flood(Bench& bench)
{
    start(bench);
    bench.exchange(host(bench, 0), {protocol::reg_write(0x0403, 20000000)});
    double begin = bench.now();
    bench.model.set_congested(true);
    for (int i = 0; i < 4; ++i) host(bench, i).set_pipeline(true);
    for (int round = 0; round < 60; ++round)
        for (int i = 0; i < 4; ++i) host(bench, i).send({protocol::reg_read(0x0000)});
    bench.run_for(300 * kUs);
    bench.model.set_congested(false);
    bench.settle(3000 * kUs);
    // A frame starts on an eth_tx_clk edge, and the card's clock may run at its own offset
    double excess = bench.hosts.wire().worst_excess(20e6 * (1 + option("osc_ppm", 0) * 1e-6), 3076);
    auto [low, high] = bench.hosts.wire().window_range(begin + 50 * kUs, begin + 300 * kUs, 100 * kUs, true);
    std::printf("  limited wire bytes: worst excess over 20 MB/s x T + 3,076 is %.1f bytes, %.0f to %.0f bytes per "
                "100 us window\n", excess, low, high);
    bench.expect(excess <= 8, "limiter bound");
    bench.expect(low >= 1600, "limiter passes at least 80% of its rate under load");
}

// ACK records and BUFFER groups on the rec port against the record datagrams
void records(Bench& bench)
{
    start(bench);
    struct Summary {
        uint32_t acks = 0, first = 0, last = 0, status = 0;
        uint32_t buffers = 0, highest = 0, level = 0, flags = 0;
    };
    struct Orbit {
        std::array<Summary, 16> links{};
        uint64_t records = 0;
    };
    std::map<uint32_t, Orbit> expected;
    std::map<uint32_t, bool> received;
    uint64_t acks = 0, groups = 0, records_fed = 0, summaries_checked = 0, saturated = 0;
    std::optional<uint32_t> sequence;
    bool feeding = false;

    // Offer a record in most BX, none in the two BX on either side of BX 0
    bench.record_source = [&]() -> std::optional<Bench::Record> {
        int bunch = bench.bunch();
        if (!feeding || bunch < 2 || bunch > bench.orbit_length - 3 || bench.random.below(4) == 0) return std::nullopt;
        Bench::Record record{static_cast<int>(bench.random.below(16)), 1, 0};
        if (bench.random.below(3) == 0) {
            record.data = static_cast<uint64_t>(bench.random.next() & 0xffffffffu) << 4 | bench.random.below(16);
            return record;
        }
        uint64_t count = bench.random.below(60) == 0 ? 20000 + bench.random.below(45536) : 1 + bench.random.below(40);
        uint64_t highest = bench.random.below(256);
        uint64_t level = bench.random.below(static_cast<uint32_t>(highest) + 1);
        record.type = 2;
        record.data = count << 20 | highest << 12 | level << 4 | bench.random.below(16);
        return record;
    };

    // Fold each record that moved into its orbit's summary, as the datagram must
    bench.record_moved = [&](const Bench::Record& record, uint32_t orbit) {
        Orbit& entry = expected[orbit];
        Summary& summary = entry.links[static_cast<std::size_t>(record.link)];
        if (record.type == 1) {
            if (summary.acks == 0) summary.first = static_cast<uint32_t>(record.data >> 4);
            summary.acks = std::min<uint32_t>(summary.acks + 1, 65535);
            summary.last = static_cast<uint32_t>(record.data >> 4);
            summary.status = static_cast<uint32_t>(record.data & 0xf);
            entry.records += 1;
            ++acks;
        } else {
            uint32_t count = static_cast<uint32_t>(record.data >> 20 & 0xffff);
            uint32_t highest = static_cast<uint32_t>(record.data >> 12 & 0xff);
            if (summary.buffers == 0 || highest > summary.highest) summary.highest = highest;
            summary.buffers = std::min<uint32_t>(summary.buffers + count, 65535);
            summary.level = static_cast<uint32_t>(record.data >> 4 & 0xff);
            summary.flags = static_cast<uint32_t>(record.data & 0xf);
            entry.records += count;
            ++groups;
        }
        records_fed += record.type == 1 ? 1 : (record.data >> 20 & 0xffff);
    };

    // Check each record datagram against the orbit it names
    const uint16_t port = 50100;
    const uint32_t ip = 0xc0a80170;
    const Mac mac = ttc::eth::mac_from(0x02000000b000);
    bench.model.on_other_udp = [&](double when, const ttc::eth::ParsedFrame& frame) {
        if (frame.destination != mac || frame.ip_destination != ip || frame.destination_port != port ||
            frame.source_port != ttc::eth::kRegisterPort)
            return false;
        const Bytes& payload = frame.udp_payload;
        auto word = [&](std::size_t at) {
            return static_cast<uint32_t>(payload[at]) << 24 | static_cast<uint32_t>(payload[at + 1]) << 16 |
                   static_cast<uint32_t>(payload[at + 2]) << 8 | payload[at + 3];
        };
        if (payload.size() >= 2 && (payload[0] << 8 | payload[1]) == 0x5450) return true;
        if (payload.size() != 16 + 16 * 16 || (payload[0] << 8 | payload[1]) != 0x5452 || payload[2] != 2 ||
            (payload[8] << 8 | payload[9]) != 16) {
            bench.fail(when, "records", "record datagram of " + std::to_string(payload.size()) + " bytes");
            return true;
        }
        uint32_t orbit = word(4);
        uint32_t number = word(12);
        if (number != (sequence ? *sequence + 1 : 0))
            bench.fail(when, "records", "record datagram sequence " + std::to_string(number));
        sequence = number;
        if ((payload[10] << 8 | payload[11]) != 0)
            bench.fail(when, "records", "orbit " + std::to_string(orbit) + " dropped " +
                                            std::to_string(payload[10] << 8 | payload[11]) + " records");
        received[orbit] = true;
        const Orbit wanted = expected.count(orbit) ? expected[orbit] : Orbit{};
        for (std::size_t link = 0; link < 16; ++link) {
            const Summary& summary = wanted.links[link];
            std::size_t at = 16 + 16 * link;
            std::array<uint32_t, 8> seen = {payload[at], static_cast<uint32_t>(payload[at + 1]),
                                            static_cast<uint32_t>(payload[at + 2] << 8 | payload[at + 3]), word(at + 4),
                                            word(at + 8), static_cast<uint32_t>(payload[at + 12] << 8 | payload[at + 13]),
                                            payload[at + 14], payload[at + 15]};
            std::array<uint32_t, 8> want = {static_cast<uint32_t>(link), summary.status << 4 | summary.flags,
                                            summary.acks, summary.first, summary.last, summary.buffers,
                                            summary.level, summary.highest};
            ++summaries_checked;
            if (summary.buffers == 65535) ++saturated;
            if (seen != want) {
                char text[200];
                std::snprintf(text, sizeof text,
                              "orbit %u link %zu: flags %02x, %u ACKs %u to %u, %u BUFFER, last %u, highest %u; "
                              "expected %02x, %u ACKs %u to %u, %u BUFFER, last %u, highest %u",
                              orbit, link, seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7], want[1],
                              want[2], want[3], want[4], want[5], want[6], want[7]);
                bench.fail(when, "records", text);
            }
        }
        return true;
    };

    // Feed records with MONITOR_PORT at 0, so that every one is lost
    std::printf("  records with no monitor host\n");
    bench.exchange(host(bench, 0), {protocol::reg_write(0x0408, 0), protocol::reg_write(0x0403, 125000000)});
    feeding = true;
    bench.run_for(40 * kUs);
    feeding = false;
    bench.run_for(10 * kUs);
    uint32_t lost_first = read_word(bench, 0x0453);
    std::printf("  RECORD_LOST_COUNT %u for %llu records\n", lost_first, static_cast<unsigned long long>(records_fed));
    bench.expect(lost_first == records_fed, "RECORD_LOST_COUNT " + std::to_string(lost_first) + " for " +
                                                std::to_string(records_fed) + " records fed with no monitor host");

    // Feed records to the monitor host, one datagram per orbit while a bank is free
    std::printf("  records to the monitor host\n");
    bench.exchange(host(bench, 0), {protocol::reg_write(0x0404, 0x0200), protocol::reg_write(0x0405, 0x0000b000),
                                    protocol::reg_write(0x0406, ip), protocol::reg_write(0x0407, port)});
    feeding = true;
    bench.run_for(300 * kUs);
    feeding = false;
    bench.run_for(100 * kUs);

    // Stop the datagrams before the counters are read
    bench.exchange(host(bench, 0), {protocol::reg_write(0x0407, 0)});
    bench.run_for(20 * kUs);

    // Count the records of every orbit that no datagram summarized
    uint64_t lost = 0, orbits_lost = 0;
    for (const auto& [orbit, entry] : expected) {
        if (received.count(orbit)) continue;
        lost += entry.records;
        ++orbits_lost;
    }
    uint32_t lost_count = read_word(bench, 0x0453);
    uint32_t datagrams = read_word(bench, 0x0452);
    std::printf("  %llu records, %llu of them ACK records and the rest in %llu groups, %zu record datagrams, %llu "
                "summaries checked, %llu saturated; %llu records lost in %llu orbits, RECORD_LOST_COUNT %u, "
                "RECORD_DATAGRAM_COUNT %u\n",
                static_cast<unsigned long long>(records_fed), static_cast<unsigned long long>(acks),
                static_cast<unsigned long long>(groups), received.size(),
                static_cast<unsigned long long>(summaries_checked), static_cast<unsigned long long>(saturated),
                static_cast<unsigned long long>(lost), static_cast<unsigned long long>(orbits_lost), lost_count,
                datagrams);
    bench.expect(lost_count == lost, "RECORD_LOST_COUNT " + std::to_string(lost_count) + ", " + std::to_string(lost) +
                                         " records in orbits with no datagram");
    bench.expect(datagrams == received.size(), "RECORD_DATAGRAM_COUNT " + std::to_string(datagrams) + ", " +
                                                   std::to_string(received.size()) + " datagrams received");
    bench.expect(received.size() >= 40 && saturated > 0,
                 "only " + std::to_string(received.size()) + " record datagrams and " + std::to_string(saturated) +
                     " saturated BUFFER counts");
    bench.record_source = nullptr;
    bench.record_moved = nullptr;
    bench.model.on_other_udp = [](double, const ttc::eth::ParsedFrame&) { return true; };
}

// The unit as the protocol cases see it
class UnitRig : public tb::ProtocolRig {
public:
    explicit UnitRig(Bench& bench) : bench_(bench)
    {
        bench.on_message = [this](int link, uint8_t operation, uint8_t sequence, uint16_t address, uint32_t data,
                                  bool lost) {
            messages[link].push_back({bench_.now(), operation, sequence, address, data, lost});
        };
        bench.on_execution = [this](int link, uint8_t operation, uint16_t address, uint32_t data) {
            executions[link].push_back({bench_.now(), operation, address, data});
        };
    }

    tb::HostEndpoint& host(const std::string& name) override { return ::host(bench_, name.empty() ? 0 : name[0] - 'A'); }
    tb::EthernetHosts& hosts() override { return bench_.hosts; }
    double now() const override { return bench_.now(); }
    void run_for(double span) override { bench_.run_for(span); }
    double lifetime() const override { return bench_.model.timing().lifetime; }
    void fail(const std::string& kind, const std::string& message) override { bench_.fail(bench_.now(), kind, message); }

    void front_end(int link, const std::string& control, double value) override
    {
        Bench::FrontEnd& front_end = bench_.front_ends[static_cast<std::size_t>(link)];
        if (control == "reply_delay") front_end.delay = std::max(value, 0.5 * kUs);
        else if (control == "hold") {
            front_end.hold = value != 0;
            if (!front_end.hold) bench_.release_replies(link);
        } else if (control == "reset") {
            front_end.synchronized = false;
            front_end.kept.reset();
        } else if (control == "lose_requests") front_end.drop_requests += static_cast<int>(value);
        else if (control == "lose_replies") front_end.drop_replies += static_cast<int>(value);
    }
    uint32_t front_end_register(int link, uint16_t address) override
    {
        return bench_.front_ends[static_cast<std::size_t>(link)].registers[address];
    }

    // The unit has no SOFT_RESET: the eth resets are driven at its ports, 200 us
    // after the request as the card does, and a ctrl reset holds the tx domain
    // of the bus stand-in past the bus time-out
    bool card_reset(const std::string& domain, bool wait) override
    {
        if (domain == "eth_tx" || domain == "eth_rx") {
            double when = bench_.now() + 200 * kUs;
            bench_.at(when, [this, domain] {
                asserted_[domain] = bench_.now();
                if (domain == "eth_tx") {
                    bench_.eth_tx_asserted_ = bench_.now();
                    bench_.top().eth_tx_rst = 1;
                    bench_.model.eth_tx_reset(bench_.now(), -1);
                } else {
                    bench_.top().eth_rx_rst = 1;
                    bench_.model.eth_rx_reset(bench_.now(), -1);
                }
            });
            bench_.at(when + 0.4 * kUs, [this, domain] {
                released_[domain] = bench_.now();
                if (domain == "eth_tx") {
                    bench_.top().eth_tx_rst = 0;
                    bench_.model.eth_tx_reset(asserted_[domain], bench_.now());
                } else {
                    bench_.top().eth_rx_rst = 0;
                    bench_.model.eth_rx_reset(asserted_[domain], bench_.now());
                }
            });
            if (wait) bench_.run_until(when + 0.5 * kUs);
            return true;
        }
        if (domain == "ctrl" || domain == "tx") {
            bench_.domain_stopped["tx"] = true;
            bench_.model.registers().unavailable("tx", bench_.now(), bench_.now() + 60 * kUs);
            bench_.at(bench_.now() + 60 * kUs, [this] {
                bench_.domain_stopped["tx"] = false;
                bench_.clear_domain("tx");
                released_["ctrl"] = released_["tx"] = bench_.now();
            });
            return true;
        }
        return false;
    }
    double released(const std::string& domain) override
    {
        auto it = released_.find(domain);
        return it == released_.end() ? -1 : it->second;
    }
    bool wait_ready() override
    {
        double limit = bench_.now() + 200 * kUs;
        while (bench_.domain_stopped["tx"] && bench_.now() < limit) bench_.run_for(1 * kUs);
        bench_.run_for(50 * kUs);
        return !bench_.domain_stopped["tx"];
    }

private:
    Bench& bench_;
    std::map<std::string, double> asserted_, released_;
};

void protocol_cases(Bench& bench)
{
    start(bench);
    UnitRig rig(bench);
    std::string list = option_text("cases", "");
    std::string folder = option_text("cases_dir", "tests/cases/protocol");
    for (std::size_t start_at = 0; start_at < list.size();) {
        std::size_t comma = list.find(',', start_at);
        if (comma == std::string::npos) comma = list.size();
        std::string name = list.substr(start_at, comma - start_at);
        start_at = comma + 1;
        int before = bench.failures();
        bench.settle(40 * rig.lifetime());
        bench.run_for(rig.lifetime() + 5 * kUs);
        tb::ProtocolCase one(rig, folder + "/" + name + ".txt");
        one.run();
        bench.settle(40 * rig.lifetime());
        std::printf("  case %s: %d checks, %d failures\n", name.c_str(), one.checks(), bench.failures() - before);
    }
}

}  // namespace

int main(int argc, char** argv)
{
    for (int i = 1; i < argc; ++i) {
        std::string word = argv[i];
        auto equals = word.find('=');
        if (equals != std::string::npos && word[0] != '+') options[word.substr(0, equals)] = word.substr(equals + 1);
    }
    argument_count = argc;
    arguments = argv;
    std::string scenario = option_text("scenario", "basic");
    uint64_t seed = static_cast<uint64_t>(option("seed", 1));
    std::printf("eth unit scenario %s, seed %llu\n", scenario.c_str(), static_cast<unsigned long long>(seed));
    Bench bench(seed);
    if (scenario == "basic") basic(bench);
    else if (scenario == "resets") resets(bench);
    else if (scenario == "flood") flood(bench);
    else if (scenario == "records") records(bench);
    else if (scenario == "protocol") protocol_cases(bench);
    else bench.fail(0, "scenario", "unknown scenario " + scenario);

    bench.run_for(50 * kUs);
    bench.model.finish(bench.now());
    const ttc::eth::EthernetCounts& counts = bench.model.counts();
    std::printf("  model: %llu requests, %llu executed, %llu cached, %llu RETRY_LATER, %llu MALFORMED, %llu dropped, "
                "%llu lost; %llu frames from the card, %llu front-end executions matched\n",
                static_cast<unsigned long long>(counts.requests), static_cast<unsigned long long>(counts.executed),
                static_cast<unsigned long long>(counts.cached), static_cast<unsigned long long>(counts.retry),
                static_cast<unsigned long long>(counts.malformed), static_cast<unsigned long long>(counts.dropped),
                static_cast<unsigned long long>(counts.lost), static_cast<unsigned long long>(counts.frames),
                static_cast<unsigned long long>(bench.model.ledger().matched()));
    std::printf("  rgmii_txc: worst setup %.0f ps, worst hold %.0f ps\n", bench.receiver.worst_setup(),
                bench.receiver.worst_hold());
    bool passed = bench.failures() == 0;
    std::printf("RESULT %s seed %llu: %s (%d failures)\n", scenario.c_str(), static_cast<unsigned long long>(seed),
                passed ? "PASS" : "FAIL", bench.failures());
    return passed ? 0 : 1;
}
