// Ethernet host model at the RGMII pins
#include "eth_host.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

namespace {

std::string text(const char* pattern, double a, double b = 0, double c = 0)
{
    char buffer[200];
    std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
    return buffer;
}

constexpr uint8_t kInbandStatus = 0xd;  // full duplex, 1000 Mb/s, link up

}  // namespace

// PHY receive side

RgmiiDriver::RgmiiDriver(std::function<void(int)> clock, std::function<void(int)> control,
                         std::function<void(int)> data, RgmiiTiming timing)
    : clock_(std::move(clock)), control_(std::move(control)), data_(std::move(data)), timing_(timing),
      period_(timing.period / (1 + timing.ppm * 1e-6)), origin_(timing.start)
{
    data_level_ = timing_.inband_status ? kInbandStatus : 0;
    clock_(0);
    control_(0);
    data_(data_level_);
    for (uint64_t cycle = 0; cycle < 3; ++cycle) plan(cycle);
}

Time RgmiiDriver::next_time() const
{
    double next = 1e300;
    if (running_) next = origin_ + static_cast<double>(cycle_) * period_ + (high_ ? period_ / 2 : 0);
    if (!changes_.empty()) next = std::min(next, changes_.begin()->first);
    if (!notices_.empty()) next = std::min(next, notices_.begin()->first);
    if (next > 1e299) return kNever;
    return static_cast<Time>(std::llround(std::max(0.0, next)));
}

void RgmiiDriver::fire(Time now)
{
    double time = static_cast<double>(now) + 0.5;

    // Data lines due now
    int control = control_level_, data = data_level_;
    while (!changes_.empty() && changes_.begin()->first <= time) {
        const Change& change = changes_.begin()->second;
        if (change.line == 0) control = change.value;
        else data = (data & ~(1 << (change.line - 1))) | (change.value << (change.line - 1));
        changes_.erase(changes_.begin());
    }
    if (control != control_level_) control_(control);
    if (data != data_level_) data_(data);
    control_level_ = control;
    data_level_ = data;

    // Clock edge due now
    if (running_) {
        double edge = origin_ + static_cast<double>(cycle_) * period_ + (high_ ? period_ / 2 : 0);
        if (edge <= time) {
            high_ = !high_;
            clock_(high_ ? 1 : 0);
            if (!high_) ++cycle_;
        }
        while (planned_ < cycle_ + 3) plan(planned_);
    }

    // Frames whose last byte has left
    while (!notices_.empty() && notices_.begin()->first <= time) {
        auto [id, first] = notices_.begin()->second;
        double last = notices_.begin()->first;
        notices_.erase(notices_.begin());
        if (on_sent) on_sent(id, first, last);
    }
}

void RgmiiDriver::set_running(bool running, double now)
{
    if (running == running_) return;
    running_ = running;
    if (!running) {
        clock_(0);
        high_ = false;
        return;
    }

    // Restart with the next planned cycle one period from now
    changes_.clear();
    origin_ = now + period_ - static_cast<double>(planned_) * period_;
    cycle_ = planned_;
    high_ = false;
    for (uint64_t cycle = cycle_; cycle < cycle_ + 3; ++cycle) plan(cycle);
}

double RgmiiDriver::busy_until() const
{
    double end = planned_end_;
    for (const Entry& entry : queue_)
        end = std::max(end, entry.options.not_before) +
              period_ * static_cast<double>(entry.bytes.size() + 1 + static_cast<std::size_t>(entry.options.preamble_bytes) +
                                            static_cast<std::size_t>(std::max(entry.options.gap_bytes, 0)));
    return end;
}

uint64_t RgmiiDriver::send(const Bytes& frame, SendOptions options)
{
    uint64_t id = next_id_++;
    queue_.push_back({id, frame, options});
    return id;
}

void RgmiiDriver::schedule(double edge, const Half& half)
{
    int values[5] = {half.control, half.nibble & 1, half.nibble >> 1 & 1, half.nibble >> 2 & 1, half.nibble >> 3 & 1};
    for (int line = 0; line < 5; ++line)
        changes_.emplace(edge - timing_.clock_delay + timing_.skew[static_cast<std::size_t>(line)],
                         Change{line, values[line]});
}

void RgmiiDriver::plan(uint64_t cycle)
{
    planned_ = cycle + 1;
    double edge = origin_ + static_cast<double>(cycle) * period_;

    // Start the next frame once its gap has passed
    if (stream_.empty() && !queue_.empty() && gap_ >= queue_.front().options.gap_bytes &&
        edge - timing_.clock_delay >= queue_.front().options.not_before) {
        Entry entry = std::move(queue_.front());
        queue_.pop_front();
        for (int i = 0; i < entry.options.preamble_bytes; ++i) stream_.push_back({0x55, false});
        stream_.push_back({0xd5, false});
        for (std::size_t i = 0; i < entry.bytes.size(); ++i)
            stream_.push_back({entry.bytes[i], static_cast<int>(i) == entry.options.error_byte});
        current_id_ = entry.id;
        first_time_ = edge - timing_.clock_delay;
    }

    Half rising{0, timing_.inband_status ? kInbandStatus : 0};
    Half falling = rising;
    if (!stream_.empty()) {
        auto [byte, error] = stream_.front();
        stream_.pop_front();
        rising = {1, byte & 0xf};
        falling = {error ? 0 : 1, byte >> 4};
        gap_ = 0;
        if (stream_.empty()) {
            double last = edge + period_ - timing_.clock_delay;
            planned_end_ = last;
            ++frames_sent_;
            notices_.emplace(last, std::make_pair(current_id_, first_time_));
        }
    } else {
        ++gap_;
    }
    schedule(edge, rising);
    schedule(edge + period_ / 2, falling);
}

// PHY transmit side

RgmiiReceiver::RgmiiReceiver(std::function<int()> clock, std::function<int()> control, std::function<int()> data,
                             RgmiiReceiveLimits limits)
    : clock_(std::move(clock)), control_(std::move(control)), data_(std::move(data)), limits_(limits)
{
}

void RgmiiReceiver::sample(Time now)
{
    double time = static_cast<double>(now);
    int state = (control_() & 1) << 4 | (data_() & 0xf);
    int clock = clock_() & 1;

    // A data change this close after an edge breaks its hold time
    if (state != data_state_) {
        if (data_state_ >= 0 && edges_ > 0) {
            double hold = time - last_edge_;
            worst_hold_ = std::min(worst_hold_, hold);
            if (hold < limits_.hold && on_fail && !(excused && excused(time)) && held_failures_++ < 8)
                on_fail(time, "RGMII transmit timing",
                        text("data changed %.0f ps after a rgmii_txc edge, hold %.0f ps required", hold, limits_.hold));
        }
        data_state_ = state;
        last_change_ = time;
    }
    if (clock != clock_level_) {
        if (clock_level_ >= 0) edge(time, clock == 1);
        clock_level_ = clock;
    }
}

void RgmiiReceiver::edge(double now, bool rising)
{
    ++edges_;
    double setup = now - last_change_;
    worst_setup_ = std::min(worst_setup_, setup);
    if (setup < limits_.setup && on_fail && !(excused && excused(now)) && held_failures_++ < 8)
        on_fail(now, "RGMII transmit timing",
                text("data changed %.0f ps before a rgmii_txc edge, setup %.0f ps required", setup, limits_.setup));
    if (rising) {
        if (risings_++ == 0) first_rising_ = now;
        else period_ = (now - first_rising_) / static_cast<double>(risings_ - 1);
        last_rising_ = now;
        low_nibble_ = data_state_ & 0xf;
        low_enable_ = data_state_ >> 4 & 1;
        last_edge_ = now;
        return;
    }
    last_edge_ = now;

    // Byte of this cycle: TX_EN on the rising edge, TX_EN xor TX_ER on the falling one
    bool enable = low_enable_;
    bool error = (data_state_ >> 4 & 1) != static_cast<int>(enable);
    uint8_t byte = static_cast<uint8_t>((data_state_ & 0xf) << 4 | low_nibble_);
    if (enable) {
        if (!enabled_) {
            enabled_ = true;
            start_ = now - period_ / 2;
            bytes_.clear();
            error_ = false;
        }
        bytes_.push_back(byte);
        error_ |= error;
        byte_end_ = now + period_ / 2;
    } else {
        if (enabled_) end_frame(now);
        if (error && on_fail) on_fail(now, "RGMII framing", "TX_ER set outside a frame");
    }
}

void RgmiiReceiver::end_frame(double now)
{
    enabled_ = false;
    ++frames_;
    SeenFrame seen;
    seen.start = start_;
    seen.end = byte_end_;
    seen.tx_error = error_;

    // Preamble and SFD
    std::size_t at = 0;
    while (at < bytes_.size() && bytes_[at] == 0x55) ++at;
    seen.preamble = static_cast<int>(at);
    bool sfd = at < bytes_.size() && bytes_[at] == 0xd5;
    if (sfd) seen.bytes.assign(bytes_.begin() + static_cast<long>(at) + 1, bytes_.end());
    else seen.bytes = bytes_;
    seen.fcs_ok = sfd && seen.bytes.size() >= 4 && ttc::eth::crc32(seen.bytes) == 0x2144df1cu;

    if (on_fail && !(excused && (excused(start_) || excused(byte_end_)))) {
        if (!sfd || seen.preamble != 7)
            on_fail(now, "RGMII framing", text("preamble of %.0f bytes", seen.preamble) +
                                              (sfd ? "" : " without an SFD"));
        if (error_) on_fail(now, "RGMII framing", "TX_ER set inside a frame");
        double gap = (start_ - last_end_) / period_;
        if (gap < limits_.gap_bytes - 0.5)
            on_fail(now, "RGMII framing", text("inter-frame gap of %.1f bytes", gap));
    }
    last_end_ = byte_end_;
    if (on_frame) on_frame(seen);
}

// Limited wire bytes

void WireLedger::add(double start, int bytes, bool limited) { frames_.push_back({start, bytes, limited}); }

double WireLedger::worst_excess(double rate_bytes_per_s, double burst) const
{
    double rate = rate_bytes_per_s * 1e-12;
    double sum = 0;
    double lowest = 1e300;
    double worst = -1e300;
    for (const Frame& frame : frames_) {
        if (!frame.limited) continue;

        // Bytes of frames i to j against rate x (t_j - t_i) + burst
        lowest = std::min(lowest, sum - rate * frame.start);
        sum += frame.bytes;
        worst = std::max(worst, sum - rate * frame.start - lowest - burst);
    }
    return worst;
}

std::pair<double, double> WireLedger::window_range(double from, double to, double window, bool limited_only) const
{
    std::vector<std::pair<double, int>> chosen;
    for (const Frame& frame : frames_)
        if ((!limited_only || frame.limited) && frame.start >= from && frame.start < to)
            chosen.push_back({frame.start, frame.bytes});
    double low = 1e300, high = 0;
    double step = window / 16;
    std::size_t head = 0, tail = 0;
    double sum = 0;
    for (double begin = from; begin + window <= to; begin += step) {
        while (tail < chosen.size() && chosen[tail].first < begin + window) sum += chosen[tail++].second;
        while (head < tail && chosen[head].first < begin) sum -= chosen[head++].second;
        low = std::min(low, sum);
        high = std::max(high, sum);
    }
    return {low, high};
}

// Hosts

HostEndpoint::HostEndpoint(EthernetHosts& hosts, std::string name, Mac mac, uint32_t ip, uint16_t port)
    : hosts_(hosts), name_(std::move(name)), mac_(mac), ip_(ip), port_(port)
{
}

uint16_t HostEndpoint::send(const std::vector<ttc::eth::protocol::Request>& requests, double min_execution)
{
    uint16_t sequence = next_sequence_++;
    ttc::eth::protocol::RequestDatagram datagram;
    datagram.sequence = sequence;
    datagram.requests = requests;
    payloads_[sequence] = ttc::eth::protocol::encode(datagram);
    min_execution_[sequence] = min_execution;
    DatagramResult& result = results_[sequence];
    result = DatagramResult();
    result.requests = requests;
    waiting_.push_back(sequence);
    start_next();
    return sequence;
}

uint16_t HostEndpoint::send_raw(const Bytes& payload)
{
    // Keyed by the sequence number the card must repeat, 0 for a byte the payload does not hold
    uint16_t sequence = 0;
    if (payload.size() >= 5) sequence = static_cast<uint16_t>(payload[4] << 8);
    if (payload.size() >= 6) sequence = static_cast<uint16_t>(sequence | payload[5]);
    payloads_[sequence] = payload;
    DatagramResult& result = results_[sequence];
    result = DatagramResult();
    result.first_sent = hosts_.now();
    transmit(sequence);
    return sequence;
}

void HostEndpoint::start_next()
{
    while (!waiting_.empty() && (pipeline_ || !outstanding_)) {
        uint16_t sequence = waiting_.front();
        waiting_.pop_front();
        if (!pipeline_) outstanding_ = sequence;
        results_[sequence].first_sent = hosts_.now();
        transmit(sequence);
        int generation = ++generation_[sequence];
        hosts_.at(hosts_.now() + settings_.retry_timeout, [this, sequence, generation] { timer(sequence, generation); });
    }
}

void HostEndpoint::transmit(uint16_t sequence)
{
    DatagramResult& result = results_[sequence];
    ++result.sends;
    hosts_.send_datagram(*this, payloads_[sequence], min_execution_[sequence],
                         [this, sequence](uint64_t id) { results_[sequence].model_ids.push_back(id); });
}

void HostEndpoint::repeat(uint16_t sequence)
{
    if (payloads_.count(sequence)) transmit(sequence);
}

void HostEndpoint::restart()
{
    settings_ = initial_;
    pipeline_ = false;
    waiting_.clear();
    for (auto& [sequence, result] : results_)
        if (!result.done) abandon(sequence);
    outstanding_.reset();
    drop_replies_.clear();
    hold_.clear();
}

void HostEndpoint::abandon(uint16_t sequence)
{
    DatagramResult& result = results_[sequence];
    ++generation_[sequence];
    if (!result.done) {
        result.done = true;
        result.gave_up = true;
        result.answered = hosts_.now();
    }
    if (outstanding_ == sequence) outstanding_.reset();
    start_next();
}

void HostEndpoint::release_request(uint16_t sequence)
{
    hold_.erase(sequence);
    if (payloads_.count(sequence))
        hosts_.send_datagram(*this, payloads_[sequence], 0,
                             [this, sequence](uint64_t id) { results_[sequence].model_ids.push_back(id); });
}

void HostEndpoint::timer(uint16_t sequence, int generation)
{
    DatagramResult& result = results_[sequence];
    if (result.done || generation != generation_[sequence]) return;

    // Repeat until the give-up time, then report the outcome as unknown
    double now = hosts_.now();
    if (result.sends <= settings_.repeats && now + settings_.retry_timeout <= result.first_sent + settings_.give_up + 1) {
        transmit(sequence);
        hosts_.at(now + settings_.retry_timeout, [this, sequence, generation] { timer(sequence, generation); });
        return;
    }
    result.done = true;
    result.gave_up = true;
    result.answered = now;
    if (outstanding_ == sequence) outstanding_.reset();
    start_next();
}

int HostEndpoint::replies_to(uint16_t sequence) const
{
    auto it = reply_counts_.find(sequence);
    return it == reply_counts_.end() ? 0 : it->second;
}

bool HostEndpoint::idle() const
{
    if (!waiting_.empty() || outstanding_) return false;
    for (const auto& [sequence, result] : results_)
        if (!result.done && result.sends > 0 && result.header != 1) return false;
    return true;
}

const DatagramResult* HostEndpoint::result(uint16_t sequence) const
{
    auto it = results_.find(sequence);
    return it == results_.end() ? nullptr : &it->second;
}

void HostEndpoint::reply(double when, const ttc::eth::ParsedFrame& frame)
{
    std::optional<ttc::eth::protocol::ReplyDatagram> header = ttc::eth::protocol::reply_header(frame.udp_payload);
    if (header) headers_.push_back({when, *header});
    if (!header || !results_.count(header->sequence)) {
        ++unexpected_;
        return;
    }
    uint16_t sequence = header->sequence;

    // A reply the network loses never reaches the host
    auto drop = drop_replies_.find(sequence);
    if (drop != drop_replies_.end() && drop->second > 0) {
        --drop->second;
        return;
    }
    ++replies_;
    ++reply_counts_[sequence];
    DatagramResult& result = results_[sequence];
    result.answers.push_back({when, header->status});
    if (header->status == 1) {
        ++result.retry_answers;
        return;
    }
    if (result.done) return;
    result.done = true;
    result.header = header->status;
    result.answered = when;
    std::vector<std::string> errors;
    result.reply = ttc::eth::protocol::decode_reply(frame.udp_payload, result.requests, errors);
    if (outstanding_ == sequence) outstanding_.reset();
    start_next();
}

EthernetHosts::EthernetHosts(RgmiiDriver& driver, ttc::eth::CardEthernetModel& model,
                             std::function<void(double, std::function<void()>)> schedule,
                             std::function<double()> now)
    : driver_(driver), model_(model), schedule_(std::move(schedule)), now_(std::move(now))
{
    driver_.on_sent = [this](uint64_t id, double, double last) {
        auto it = sent_.find(id);
        if (it == sent_.end()) return;
        auto notice = std::move(it->second);
        sent_.erase(it);
        notice(last);
    };
}

HostEndpoint& EthernetHosts::endpoint(const std::string& name, uint32_t ip, uint16_t port, const Mac& mac)
{
    endpoints_.emplace_back(new HostEndpoint(*this, name, mac, ip, port));
    return *endpoints_.back();
}

HostEndpoint* EthernetHosts::find(const std::string& name)
{
    for (auto& endpoint : endpoints_)
        if (endpoint->name() == name) return endpoint.get();
    return nullptr;
}

void EthernetHosts::send_datagram(HostEndpoint& from, const Bytes& payload, double min_execution,
                                  std::function<void(uint64_t)> taken)
{
    ttc::eth::UdpAddressing addressing;
    addressing.source_mac = from.mac_;
    addressing.destination_mac = model_.identity().mac;
    addressing.source_ip = from.ip_;
    addressing.destination_ip = model_.identity().ip;
    addressing.source_port = from.port_;
    addressing.destination_port = model_.identity().port;
    Bytes frame = ttc::eth::udp_frame(addressing, payload, identification_++);
    uint64_t id = driver_.send(frame);
    ttc::eth::Endpoint endpoint = from.endpoint();
    Mac mac = from.mac_;
    sent_[id] = [this, endpoint, mac, payload, min_execution, taken](double last) {
        uint64_t request = model_.request(last, endpoint, mac, payload, min_execution);
        if (trace && last >= trace_from && last <= trace_to)
            std::printf("  %.3f us: %s sent seq %u, %zu bytes, model %s\n", last * 1e-6,
                        ttc::eth::endpoint_text(endpoint).c_str(), payload.size() >= 6 ? payload[4] << 8 | payload[5] : 0,
                        payload.size(), ttc::eth::outcome_text(model_.allowed(request)).c_str());
        taken(request);
    };
}

void EthernetHosts::arp(const Mac& mac, uint32_t ip, uint32_t target)
{
    uint64_t id = driver_.send(ttc::eth::arp_request(mac, ip, target));
    sent_[id] = [this, mac, ip, target](double last) { model_.arp_sent(last, mac, ip, target); };
}

void EthernetHosts::ping(const Mac& mac, uint32_t ip, uint32_t target, uint16_t identifier, uint16_t sequence,
                         const Bytes& data)
{
    uint64_t id = driver_.send(
        ttc::eth::icmp_echo_request(mac, model_.identity().mac, ip, target, identifier, sequence, data));
    sent_[id] = [this, mac, ip, target, identifier, sequence, data](double last) {
        model_.ping_sent(last, mac, ip, target, identifier, sequence, data);
    };
}

uint64_t EthernetHosts::send_frame(const Bytes& frame, SendOptions options) { return driver_.send(frame, options); }

void EthernetHosts::card_frame(const SeenFrame& frame, bool cut)
{
    ttc::eth::ParsedFrame parsed = ttc::eth::parse_frame(frame.bytes);
    bool reply = false;
    HostEndpoint* to = nullptr;
    if (parsed.kind == ttc::eth::ParsedFrame::Kind::Udp && parsed.source_port == model_.identity().port) {
        for (auto& endpoint : endpoints_)
            if (endpoint->ip_ == parsed.ip_destination && endpoint->port_ == parsed.destination_port)
                to = endpoint.get();
        reply = to != nullptr;
    }
    wire_.add(frame.start, ttc::eth::frame_wire_bytes(static_cast<int>(frame.bytes.size())), reply);
    model_.card_frame(frame.start, frame.end, frame.bytes, cut);
    if (!parsed.ok()) return;

    if (to) to->reply(frame.end, parsed);
    else if (parsed.kind == ttc::eth::ParsedFrame::Kind::Udp) other_udp.push_back(parsed);
    else if (parsed.kind == ttc::eth::ParsedFrame::Kind::Arp) ++arp_replies_;
    else if (parsed.kind == ttc::eth::ParsedFrame::Kind::Icmp) ++echo_replies_;
}

}  // namespace tb
