// Ethernet host model at the RGMII pins
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "bench.hpp"
#include "ttc/eth.hpp"
#include "ttc/eth_card.hpp"

namespace tb {

using ttc::eth::Bytes;
using ttc::eth::Mac;

using FailHandler = std::function<void(double when, const std::string& kind, const std::string& message)>;

// PHY receive side: rgmii_rxc at its own frequency, data launched clock_delay
// before each edge with a skew of its own per line (rx_ctl, then rxd[0] to rxd[3])
struct RgmiiTiming {
    double period = 8000;      // ps at 0 ppm
    double ppm = 0;
    double clock_delay = 2000; // ps from a data change to its clock edge
    std::array<double, 5> skew{};
    double start = 1000;       // first rising edge
    bool inband_status = true; // link up, 1000 Mb/s, full duplex between frames
};

struct SendOptions {
    int gap_bytes = 12;        // idle bytes before the preamble, at least
    int preamble_bytes = 7;
    int error_byte = -1;       // byte of the frame sent with RX_ER
    double not_before = 0;     // ps
};

class RgmiiDriver : public Source {
public:
    RgmiiDriver(std::function<void(int)> clock, std::function<void(int)> control, std::function<void(int)> data,
                RgmiiTiming timing);

    Time next_time() const override;
    void fire(Time now) override;

    // Frame from the destination address to the FCS; the id is passed to on_sent
    uint64_t send(const Bytes& frame, SendOptions options = {});
    // Stop rgmii_rxc, or start it again with a rising edge after 'now'
    void set_running(bool running, double now);
    bool running() const { return running_; }
    bool idle() const { return queue_.empty() && stream_.empty(); }
    std::size_t queued() const { return queue_.size(); }
    double period() const { return period_; }
    // End of the last frame sent or planned, for pacing a flood
    double busy_until() const;
    uint64_t frames_sent() const { return frames_sent_; }

    // First preamble byte and last FCS byte at the pins
    std::function<void(uint64_t id, double first, double last)> on_sent;

private:
    struct Entry {
        uint64_t id;
        Bytes bytes;
        SendOptions options;
    };
    struct Half {
        int control;
        int nibble;
    };
    struct Change {
        int line;      // 0 rx_ctl, 1 to 4 rxd[0] to rxd[3]
        int value;
    };

    void plan(uint64_t cycle);
    void schedule(double edge, const Half& half);

    std::function<void(int)> clock_, control_, data_;
    RgmiiTiming timing_;
    double period_;
    bool running_ = true;
    double origin_;            // rising edge of cycle 0 after the last restart
    uint64_t cycle_ = 0;       // next rising edge
    bool high_ = false;
    uint64_t planned_ = 0;     // next cycle to plan
    std::multimap<double, Change> changes_;
    std::multimap<double, std::pair<uint64_t, double>> notices_;   // last byte: id, first byte
    int control_level_ = 0;
    int data_level_ = 0;

    std::deque<Entry> queue_;
    // Bytes of the frame on the wire, with their RX_ER flags
    std::deque<std::pair<uint8_t, bool>> stream_;
    uint64_t current_id_ = 0;
    int gap_ = 12;
    double first_time_ = 0;
    double planned_end_ = 0;
    uint64_t next_id_ = 1;
    uint64_t frames_sent_ = 0;
};

// PHY transmit side: samples rgmii_tx_ctl and rgmii_txd on both rgmii_txc edges,
// and checks the setup and hold times at each edge and the framing
struct RgmiiReceiveLimits {
    double setup = 1000;       // ps before a rgmii_txc edge
    double hold = 1000;        // ps after it
    int gap_bytes = 12;        // fewest idle bytes between frames
};

struct SeenFrame {
    double start = 0;          // first preamble byte
    double end = 0;            // last byte
    Bytes bytes;               // destination address to FCS
    bool fcs_ok = false;
    bool tx_error = false;
    int preamble = 0;          // bytes before the SFD
};

class RgmiiReceiver : public Probe {
public:
    RgmiiReceiver(std::function<int()> clock, std::function<int()> control, std::function<int()> data,
                  RgmiiReceiveLimits limits);
    void sample(Time now) override;

    FailHandler on_fail;
    std::function<void(const SeenFrame&)> on_frame;
    // Timing at an edge that an asynchronous reset of the transmitter excuses
    std::function<bool(double when)> excused;

    uint64_t frames() const { return frames_; }
    uint64_t edges() const { return edges_; }
    double worst_setup() const { return worst_setup_; }
    double worst_hold() const { return worst_hold_; }
    double clock_period() const { return period_; }

private:
    void edge(double now, bool rising);
    void end_frame(double now);

    std::function<int()> clock_, control_, data_;
    RgmiiReceiveLimits limits_;
    int clock_level_ = -1;
    int data_state_ = -1;
    double last_change_ = -1e30;
    double last_edge_ = -1e30;
    double last_rising_ = -1e30;
    double first_rising_ = 0;
    uint64_t risings_ = 0;
    double byte_end_ = 0;
    double period_ = 8000;
    uint64_t edges_ = 0;
    double worst_setup_ = 1e30;
    double worst_hold_ = 1e30;

    // Bytes of the frame in progress
    bool enabled_ = false;
    int low_nibble_ = 0;
    bool low_enable_ = false;
    std::vector<uint8_t> bytes_;
    bool error_ = false;
    double start_ = 0;
    double last_end_ = -1e30;
    uint64_t frames_ = 0;
    uint64_t held_failures_ = 0;
};

// Wire bytes of the card's limited frames, checked against the token bucket
class WireLedger {
public:
    void add(double start, int bytes, bool limited);
    // Largest excess of limited bytes over rate x T + burst over any window
    double worst_excess(double rate_bytes_per_s, double burst) const;
    // Bytes in every window of the given length, lowest and highest, from 'from'
    std::pair<double, double> window_range(double from, double to, double window, bool limited_only) const;
    std::size_t size() const { return frames_.size(); }

private:
    struct Frame {
        double start;
        int bytes;
        bool limited;
    };
    std::vector<Frame> frames_;
};

struct HostSettings {
    double retry_timeout = 50e9;   // T_r, ps
    int repeats = 3;               // N_r
    double give_up = 200e9;        // T_give
};

// Result of one datagram as its host saw it
struct DatagramResult {
    bool done = false;
    bool gave_up = false;
    uint8_t header = 0;
    int sends = 0;
    int retry_answers = 0;
    double first_sent = 0;
    double answered = 0;
    std::vector<ttc::eth::protocol::Request> requests;
    ttc::eth::protocol::ReplyDatagram reply;
    std::vector<uint64_t> model_ids;
    std::vector<std::pair<double, uint8_t>> answers;   // every reply that reached the host: time, header status
};

class EthernetHosts;

// One host endpoint, stop-and-wait unless pipelined
class HostEndpoint {
public:
    HostEndpoint(EthernetHosts& hosts, std::string name, Mac mac, uint32_t ip, uint16_t port);

    // Queue a datagram; it is sent when the previous one is done
    uint16_t send(const std::vector<ttc::eth::protocol::Request>& requests, double min_execution = 0);
    // Send raw payload bytes as a datagram, outside the stop-and-wait order
    uint16_t send_raw(const Bytes& payload);
    // Send the datagram of a sequence number again now
    void repeat(uint16_t sequence);
    // Stop repeating a datagram and take its outcome as unknown
    void abandon(uint16_t sequence);
    void set_pipeline(bool on) { pipeline_ = on; }
    void set_sequence(uint16_t next) { next_sequence_ = next; }
    void drop_reply(uint16_t sequence) { drop_replies_[sequence]++; }
    void hold_request(uint16_t sequence) { hold_[sequence] = true; }
    void release_request(uint16_t sequence);
    void set_settings(const HostSettings& settings)
    {
        if (!configured_) initial_ = settings;
        configured_ = true;
        settings_ = settings;
    }
    // Back to the settings the endpoint was made with, stop-and-wait, nothing outstanding
    void restart();

    bool idle() const;
    const DatagramResult* result(uint16_t sequence) const;
    std::map<uint16_t, DatagramResult>& results() { return results_; }
    uint16_t last_sequence() const { return static_cast<uint16_t>(next_sequence_ - 1); }
    const std::string& name() const { return name_; }
    ttc::eth::Endpoint endpoint() const { return {ip_, port_}; }
    Mac mac() const { return mac_; }
    uint64_t replies() const { return replies_; }
    // Replies that reached the host for a sequence number, RETRY_LATER included
    int replies_to(uint16_t sequence) const;
    uint64_t unexpected() const { return unexpected_; }
    // Header of every reply that reached the endpoint, whatever its sequence number
    const std::vector<std::pair<double, ttc::eth::protocol::ReplyDatagram>>& reply_headers() const { return headers_; }

    void reply(double when, const ttc::eth::ParsedFrame& frame);

private:
    friend class EthernetHosts;
    void start_next();
    void transmit(uint16_t sequence);
    void timer(uint16_t sequence, int generation);

    EthernetHosts& hosts_;
    std::string name_;
    Mac mac_;
    uint32_t ip_;
    uint16_t port_;
    HostSettings settings_;
    HostSettings initial_;
    bool configured_ = false;
    uint16_t next_sequence_ = 1;
    bool pipeline_ = false;
    std::deque<uint16_t> waiting_;
    std::optional<uint16_t> outstanding_;
    std::map<uint16_t, DatagramResult> results_;
    std::map<uint16_t, Bytes> payloads_;
    std::map<uint16_t, double> min_execution_;
    std::map<uint16_t, int> generation_;
    std::map<uint16_t, int> drop_replies_;
    std::map<uint16_t, bool> hold_;
    std::map<uint16_t, int> reply_counts_;
    uint64_t replies_ = 0;
    uint64_t unexpected_ = 0;
    std::vector<std::pair<double, ttc::eth::protocol::ReplyDatagram>> headers_;
};

// The hosts behind one PHY: endpoints, ARP and ping, and the reference model
// that every frame of the card passes
class EthernetHosts {
public:
    EthernetHosts(RgmiiDriver& driver, ttc::eth::CardEthernetModel& model,
                  std::function<void(double, std::function<void()>)> schedule, std::function<double()> now);

    HostEndpoint& endpoint(const std::string& name, uint32_t ip, uint16_t port, const Mac& mac);
    HostEndpoint* find(const std::string& name);
    std::vector<std::unique_ptr<HostEndpoint>>& endpoints() { return endpoints_; }

    void arp(const Mac& mac, uint32_t ip, uint32_t target);
    void ping(const Mac& mac, uint32_t ip, uint32_t target, uint16_t identifier, uint16_t sequence,
              const Bytes& data);
    // Send a frame outside the protocol, for example a broken one
    uint64_t send_frame(const Bytes& frame, SendOptions options = {});

    // Every frame seen at the card's transmit pins
    void card_frame(const SeenFrame& frame, bool cut);

    ttc::eth::CardEthernetModel& model() { return model_; }
    RgmiiDriver& driver() { return driver_; }
    WireLedger& wire() { return wire_; }
    double now() const { return now_(); }
    void at(double when, std::function<void()> action) { schedule_(when, std::move(action)); }

    uint64_t arp_replies() const { return arp_replies_; }
    uint64_t echo_replies() const { return echo_replies_; }
    std::vector<ttc::eth::ParsedFrame> other_udp;
    bool trace = false;
    double trace_from = 0, trace_to = 1e300;

private:
    friend class HostEndpoint;
    // Send a datagram payload and tell the model when its last byte has left
    void send_datagram(HostEndpoint& from, const Bytes& payload, double min_execution,
                       std::function<void(uint64_t)> taken);

    RgmiiDriver& driver_;
    ttc::eth::CardEthernetModel& model_;
    std::function<void(double, std::function<void()>)> schedule_;
    std::function<double()> now_;
    std::vector<std::unique_ptr<HostEndpoint>> endpoints_;
    std::map<uint64_t, std::function<void(double)>> sent_;
    WireLedger wire_;
    uint64_t arp_replies_ = 0;
    uint64_t echo_replies_ = 0;
    uint16_t identification_ = 1;
};

}  // namespace tb
