// Ethernet scenarios
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <memory>
#include <optional>

#include "Vttc_top.h"
#include "protocol_cases.hpp"
#include "scenarios.hpp"
#include "testbench.hpp"

namespace tb {

namespace protocol = ttc::eth::protocol;
using protocol::Request;

namespace {

constexpr double kMicrosecond = 1e6;
constexpr uint32_t kCardIp = 0xc0a8010a;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%x", value);
    return text;
}

// An answered datagram with every request OK
bool all_ok(Testbench& bench, const DatagramResult* result, const std::string& what)
{
    bool done = result && result->done && !result->gave_up && result->header == 0;
    bench.expect(done, what + ": no ACCEPTED reply");
    if (!done) return false;
    for (std::size_t i = 0; i < result->reply.replies.size(); ++i)
        if (result->reply.replies[i].status != 0) {
            bench.expect(false, what + ": request " + std::to_string(i) + " " +
                                    protocol::status_name(result->reply.replies[i].status));
            return false;
        }
    return true;
}

uint32_t first_word(const DatagramResult* result, std::size_t request)
{
    if (!result || request >= result->reply.replies.size() || result->reply.replies[request].data.empty())
        return 0xffffffffu;
    return result->reply.replies[request].data[0];
}

uint32_t eth_read(Testbench& bench, uint32_t address)
{
    const DatagramResult* result = bench.exchange(bench.endpoint(0), {protocol::reg_read(address)});
    all_ok(bench, result, "read of " + hex(address));
    return first_word(result, 0);
}

// A read after heavy traffic: the other endpoints stop, their entries lapse, and the reader waits long
std::optional<uint32_t> quiet_read(Testbench& bench, uint32_t address)
{
    for (auto& each : bench.hosts.endpoints()) each->restart();
    bench.run_traffic(2 * bench.eth_lifetime());
    HostEndpoint& reader = bench.endpoint(9);
    HostSettings patient;
    patient.retry_timeout = 2000e6;
    patient.give_up = 8000e6;
    reader.set_settings(patient);
    const DatagramResult* result = bench.exchange(reader, {protocol::reg_read(address)});
    if (!all_ok(bench, result, "read of " + hex(address))) return std::nullopt;
    return first_word(result, 0);
}

bool eth_write(Testbench& bench, uint32_t address, uint32_t value)
{
    return all_ok(bench, bench.exchange(bench.endpoint(0), {protocol::reg_write(address, value)}),
                  "write of " + hex(address));
}

// Monitor host for the record datagrams and the statistics push, with their formats
struct Monitor {
    uint32_t ip = 0xc0a80170;
    uint16_t port = 50100;
    ttc::eth::Mac mac = ttc::eth::mac_from(0x02000000b000);
    struct Record {
        double when;
        uint32_t orbit;
        int dropped;
        uint32_t sequence;
    };
    std::vector<Record> records;
    std::vector<double> pushes;
    std::map<int, std::vector<uint32_t>> acked;      // acknowledged orbits named by the summaries, per link
    std::map<int, uint64_t> ack_counts;
    std::map<int, uint64_t> buffer_counts;
    uint64_t dropped = 0;
    std::optional<uint32_t> record_sequence;
    std::optional<uint16_t> push_sequence;
    double closed = -1;
};

uint32_t word32(const ttc::eth::Bytes& bytes, std::size_t at)
{
    return static_cast<uint32_t>(bytes[at]) << 24 | static_cast<uint32_t>(bytes[at + 1]) << 16 |
           static_cast<uint32_t>(bytes[at + 2]) << 8 | bytes[at + 3];
}

bool monitor_datagram(Testbench& bench, Monitor& monitor, double when, const ttc::eth::ParsedFrame& frame)
{
    bool ours = frame.ip_destination == monitor.ip && frame.destination_port == monitor.port &&
                frame.destination == monitor.mac && frame.source_port == ttc::eth::kRegisterPort;
    if (!ours) return false;
    const ttc::eth::Bytes& payload = frame.udp_payload;
    auto fail = [&](const std::string& what) { bench.checker.fail(when, "monitor datagram", what); };
    if (payload.size() < 8) {
        fail("payload of " + std::to_string(payload.size()) + " bytes");
        return true;
    }
    uint16_t magic = static_cast<uint16_t>(payload[0] << 8 | payload[1]);

    // Record datagram: 16-byte header, then a 16-byte summary of every link
    if (magic == 0x5452) {
        if (payload.size() != 16 + 16 * 16 || payload[2] != 2 || payload[3] != 0 ||
            (payload[8] << 8 | payload[9]) != 16) {
            fail("record datagram of " + std::to_string(payload.size()) + " bytes, version " +
                 std::to_string(payload[2]));
            return true;
        }
        Monitor::Record record{when, word32(payload, 4), payload[10] << 8 | payload[11], word32(payload, 12)};
        monitor.records.push_back(record);
        // The count restarts at 0 with an eth_tx reset between two datagrams
        ResetWatch* eth_tx = bench.reset_watch("eth_tx");
        bool restarted = eth_tx && !monitor.records.empty() && monitor.records.size() >= 2 &&
                         eth_tx->last_assert() > monitor.records[monitor.records.size() - 2].when;
        uint32_t expected = restarted ? 0 : monitor.record_sequence ? *monitor.record_sequence + 1 : record.sequence;
        if (record.sequence != expected)
            fail("record datagram sequence " + std::to_string(record.sequence) + ", expected " +
                 std::to_string(expected));
        monitor.record_sequence = record.sequence;
        monitor.dropped += static_cast<uint64_t>(record.dropped);
        for (int link = 0; link < kLinks; ++link) {
            std::size_t at = 16 + 16 * static_cast<std::size_t>(link);
            int acks = payload[at + 2] << 8 | payload[at + 3];
            uint32_t first = word32(payload, at + 4), last = word32(payload, at + 8);
            int buffers = payload[at + 12] << 8 | payload[at + 13];
            std::string summary;
            for (std::size_t k = 0; k < 16; ++k) {
                char byte[4];
                std::snprintf(byte, sizeof byte, "%02x", payload[at + k]);
                summary += byte;
            }
            std::string which = "orbit " + std::to_string(record.orbit) + " link " + std::to_string(link) + " summary " +
                                summary + ": ";
            if (payload[at] != link) fail(which + "misplaced");
            if (acks == 0 && (first != 0 || last != 0 || payload[at + 1] >> 4 != 0)) fail(which + "ACK fields set without an ACK");
            if (acks == 1 && first != last) fail(which + "one ACK with two orbits");
            if (buffers == 0 && (payload[at + 14] != 0 || payload[at + 15] != 0 || (payload[at + 1] & 0xf) != 0))
                fail(which + "BUFFER fields set without a BUFFER");
            if (payload[at + 15] < payload[at + 14]) fail(which + "highest level below the last");
            if (acks > 0) {
                monitor.acked[link].push_back(first);
                if (acks > 1) monitor.acked[link].push_back(last);
            }
            monitor.ack_counts[link] += static_cast<uint64_t>(acks);
            monitor.buffer_counts[link] += static_cast<uint64_t>(buffers);
        }

        // The datagram of an orbit leaves within the next orbit, for orbits of 600 BX or more
        double deadline = bench.checker.bc0_time(record.orbit + (bench.orbit_length() >= 600 ? 2 : 3));
        if (deadline >= 0 && when > deadline + 1e6)
            fail("record datagram of orbit " + std::to_string(record.orbit) + " left after the next orbit ended");
        return true;
    }

    // Statistics push: 8-byte header and the 256 statistics words
    if (magic == 0x5450) {
        monitor.pushes.push_back(when);
        uint16_t sequence = static_cast<uint16_t>(payload[4] << 8 | payload[5]);
        if (payload.size() != 8 + 1024 || payload[2] != 1 || payload[3] != 0 || payload[7] != 0 || payload[6] > 1)
            fail("push of " + std::to_string(payload.size()) + " bytes, header " + std::to_string(payload[2]) + " " +
                 std::to_string(payload[6]));
        if (monitor.push_sequence && sequence != static_cast<uint16_t>(*monitor.push_sequence + 1))
            fail("push sequence " + std::to_string(sequence) + " after " + std::to_string(*monitor.push_sequence));
        monitor.push_sequence = sequence;
        return true;
    }
    fail("magic " + hex(magic));
    return true;
}

// A push read before the monitor port went to 0 may still arrive, so the monitor
// keeps taking its datagrams for a while after it is stopped
void start_monitor(Testbench& bench, std::shared_ptr<Monitor> monitor, uint32_t stats_period = 4)
{
    bench.eth_model.on_other_udp = [&bench, monitor](double when, const ttc::eth::ParsedFrame& frame) {
        if (monitor->closed >= 0 && when > monitor->closed) return false;
        return monitor_datagram(bench, *monitor, when, frame);
    };
    uint64_t mac = ttc::eth::mac_value(monitor->mac);
    const DatagramResult* result = bench.exchange(
        bench.endpoint(0), {protocol::reg_write(0x0404, static_cast<uint32_t>(mac >> 32)),
                            protocol::reg_write(0x0405, static_cast<uint32_t>(mac)),
                            protocol::reg_write(0x0406, monitor->ip), protocol::reg_write(0x0408, stats_period),
                            protocol::reg_write(0x0407, monitor->port)});
    all_ok(bench, result, "monitor settings");
}

void stop_monitor(Testbench& bench, Monitor& monitor)
{
    all_ok(bench, bench.exchange(bench.endpoint(0), {protocol::reg_write(0x0407, 0)}), "monitor off");
    monitor.closed = bench.now() + 2e9;
    bench.run_traffic(3 * bench.orbit_time());
}

// Every ACK that a front-end sent in a span is named by a summary
void compare_acks(Testbench& bench, const Monitor& monitor, uint32_t first_orbit, uint32_t last_orbit)
{
    int sent = 0, missing = 0;
    for (int link = 0; link < kLinks; ++link) {
        auto named = monitor.acked.find(link);
        for (uint32_t orbit : bench.front_ends[static_cast<std::size_t>(link)]->acknowledged_orbits()) {
            if (orbit < first_orbit || orbit > last_orbit) continue;
            ++sent;
            if (named == monitor.acked.end() ||
                std::find(named->second.begin(), named->second.end(), orbit) == named->second.end())
                ++missing;
        }
    }
    std::printf("  %d ACKs sent for orbits %u to %u, %d not named by a summary, %llu records dropped\n", sent,
                first_orbit, last_orbit, missing, static_cast<unsigned long long>(monitor.dropped));
    bench.expect(sent > 0, "no ACK sent in the span");
    bench.expect(missing == 0, std::to_string(missing) + " ACKs missing from the summaries");
}

// Read history entries of the given slots and compare them with the checker's decisions
int check_history(Testbench& bench, uint32_t first_slot, int slots, int& compared)
{
    std::map<std::pair<uint32_t, int>, Checker::Decision> decided;
    for (const Checker::Decision& decision : bench.checker.decisions()) decided[{decision.orbit, decision.bunch}] = decision;

    std::vector<Request> requests;
    for (int i = 0; i < slots; i += 64)
        requests.push_back(protocol::history_read(4 * ((first_slot + static_cast<uint32_t>(i)) % 8192),
                                                  static_cast<uint16_t>(4 * std::min(64, slots - i))));
    int valid = 0;
    for (const Request& request : requests) {
        const DatagramResult* result = bench.exchange(bench.endpoint(0), {request});
        if (!all_ok(bench, result, "HISTORY_READ")) return valid;
        const std::vector<uint32_t>& words = result->reply.replies[0].data;
        for (std::size_t at = 0; at + 3 < words.size(); at += 4) {
            if (!(words[at + 3] >> 31)) continue;
            ++valid;
            uint32_t orbit = words[at];
            int bunch = static_cast<int>(words[at + 1] & 0xfff);
            int index = static_cast<int>(words[at + 1] >> 16 & 0x1f);
            int decision = static_cast<int>(words[at + 1] >> 24 & 3);
            int causes = static_cast<int>(words[at + 1] >> 28);
            auto found = decided.find({orbit, bunch});
            if (found == decided.end()) continue;
            ++compared;
            const Checker::Decision& expected = found->second;
            std::string where = "history entry " + std::to_string(words[at + 3] & 0x7fffffff) + " orbit " +
                                std::to_string(orbit) + " BX " + std::to_string(bunch);
            if (index != expected.index || decision != (expected.sent ? 1 : 2))
                bench.checker.fail(bench.now(), "history",
                                   where + ": index " + std::to_string(index) + ", decision " + std::to_string(decision) +
                                       "; the code had index " + std::to_string(expected.index) + " and was " +
                                       (expected.sent ? "sent" : "rejected"));
            if (decision == 2 && causes == 0)
                bench.checker.fail(bench.now(), "history", where + ": rejected with no busy cause");
            if (decision == 1 && index > 2 && causes != 0)
                bench.checker.fail(bench.now(), "history", where + ": sent with busy causes " + hex(static_cast<uint32_t>(causes)));
        }
    }
    return valid;
}

// Datagrams cut inside the header at every length, each from an endpoint of its own
void header_cuts(Testbench& bench)
{
    const ttc::eth::Bytes header = {0x54, 0x54, 0x01, 0x01, 0x12, 0x34, 0x00, 0x00};
    std::optional<uint32_t> before;
    const DatagramResult* counted = bench.exchange(bench.endpoint(0), {protocol::reg_read(0x044f)});
    if (all_ok(bench, counted, "MALFORMED_COUNT read")) before = first_word(counted, 0);

    for (std::size_t length = 1; length <= header.size(); ++length) {
        HostEndpoint& host = bench.endpoint(1, static_cast<int>(length));
        ttc::eth::Bytes payload(header.begin(), header.begin() + static_cast<std::ptrdiff_t>(length));
        std::string bytes;
        for (uint8_t byte : payload) {
            char text[4];
            std::snprintf(text, sizeof text, " %02x", byte);
            bytes += text;
        }

        // The answer repeats the count and sequence number as received, 0 for a byte that is missing
        unsigned count = length > 3 ? header[3] : 0;
        unsigned sequence = (length > 4 ? header[4] << 8 : 0) | (length > 5 ? header[5] : 0);
        std::size_t seen = host.reply_headers().size();
        host.send_raw(payload);
        double limit = bench.now() + 40 * kMicrosecond;
        while (host.reply_headers().size() == seen && bench.now() < limit && !bench.timed_out()) bench.run_for(kMicrosecond);
        if (host.reply_headers().size() == seen) {
            bench.expect(false, std::to_string(length) + "-byte datagram" + bytes + " got no answer, expected MALFORMED");
            continue;
        }
        const protocol::ReplyDatagram& answer = host.reply_headers()[seen].second;
        char text[400];
        std::snprintf(text, sizeof text,
                      "%zu-byte datagram%s answered %s with count %u and sequence 0x%04x, expected MALFORMED with "
                      "count %u and sequence 0x%04x: a MALFORMED answer repeats the count and sequence number as "
                      "received, with 0 for a byte that a short datagram did not hold (register protocol, Request "
                      "execution)",
                      length, bytes.c_str(), protocol::header_status_name(answer.status), answer.count, answer.sequence,
                      count, sequence);
        std::printf("  %zu-byte datagram%s: %s, count %u, sequence 0x%04x\n", length, bytes.c_str(),
                    protocol::header_status_name(answer.status), answer.count, answer.sequence);
        bench.expect(answer.status == 2 && answer.count == count && answer.sequence == sequence, text);
    }

    const DatagramResult* after = bench.exchange(bench.endpoint(0), {protocol::reg_read(0x044f)});
    if (before && all_ok(bench, after, "MALFORMED_COUNT read")) {
        uint32_t grown = first_word(after, 0) - *before;
        std::printf("  MALFORMED_COUNT grew by %u\n", grown);
        bench.expect(grown == header.size(), "MALFORMED_COUNT grew by " + std::to_string(grown) + " for " +
                                                 std::to_string(header.size()) + " MALFORMED answers");
    }
}

}  // namespace

// CI: registers, ARP and ping, a lost reply, the fifth endpoint, the history
void ethernet(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();
    HostEndpoint& a = bench.endpoint(0);

    // ARP and ping, for the card's address and for another
    std::printf("  ARP and ping\n");
    bench.hosts.arp(a.mac(), a.endpoint().ip, kCardIp);
    bench.hosts.arp(a.mac(), a.endpoint().ip, kCardIp + 1);
    bench.hosts.ping(a.mac(), a.endpoint().ip, kCardIp, 0x77, 1, ttc::eth::Bytes(56, 0x3c));
    bench.hosts.ping(a.mac(), a.endpoint().ip, kCardIp, 0x77, 2, ttc::eth::Bytes(1472 - 8, 0xa5));
    bench.hosts.ping(a.mac(), a.endpoint().ip, kCardIp + 1, 0x77, 3, ttc::eth::Bytes(8, 1));
    bench.run_for(60 * kMicrosecond);
    std::printf("  %llu ARP replies, %llu echo replies\n", static_cast<unsigned long long>(bench.hosts.arp_replies()),
                static_cast<unsigned long long>(bench.hosts.echo_replies()));
    bench.expect(bench.hosts.arp_replies() == 1 && bench.hosts.echo_replies() == 2, "ARP and echo replies");

    // Registers of every block, over Ethernet and the tap side by side
    std::printf("  register reads and writes\n");
    uint32_t status = eth_read(bench, 0x0409);
    std::printf("  ETH_STATUS 0x%x\n", status);
    bench.expect(status == 0xd, "ETH_STATUS " + hex(status) + ", the PHY reports link up at 1000 Mb/s full duplex");
    // TRACK_INTERVAL changes somewhere inside each exchange that writes it
    double interval_written = bench.now();
    bench.track_interval_set(7, interval_written, interval_written + 1000 * 1e6);
    const DatagramResult* mixed = bench.exchange(
        a, {protocol::reg_read(0x0000), protocol::reg_read(0x0012), protocol::reg_write(0x1002, 7),
            protocol::reg_read(0x1002), protocol::reg_write(0x0000, 1), protocol::reg_read(0x0300),
            protocol::reg_read(0x0105), protocol::reg_read(0x0203), protocol::reg_write(0x0403, 60000000),
            protocol::reg_read(0x0403), protocol::reg_write(0x0403, 50000000), protocol::reg_read(0x0446)});
    bench.expect(mixed->done && mixed->header == 0, "mixed register datagram answered");
    uint32_t tap_id = 0;
    bench.expect(bench.read_register("CARD_ID", tap_id) && tap_id == 0x54544301, "CARD_ID through the tap");
    uint32_t restored = static_cast<uint32_t>(bench.options.number("track_interval", ttc::kTrackIntervalDefault));
    if (bench.now() < interval_written + 1000 * 1e6 + kBx) bench.run_for(interval_written + 1000 * 1e6 + kBx - bench.now());
    bench.track_interval_set(static_cast<int>(restored), bench.now(), bench.now() + 1000 * 1e6);
    bench.expect(eth_write(bench, 0x1002, restored), "TRACK_INTERVAL restored");

    // Front-end requests on every link
    std::printf("  front-end requests on every link\n");
    std::vector<Request> front_end;
    for (int link = 0; link < kLinks; ++link) {
        front_end.push_back(protocol::fe_write(link, 0x0020, 0xfe000000u + static_cast<uint32_t>(link)));
        front_end.push_back(protocol::fe_read(link, 0x0020));
    }
    all_ok(bench, bench.exchange(a, front_end), "front-end datagram");

    // A lost reply and its repeat, answered from the cache
    std::printf("  a lost reply and its repeat\n");
    HostEndpoint& b = bench.endpoint(1);
    uint16_t sequence = static_cast<uint16_t>(b.last_sequence() + 1);
    b.drop_reply(sequence);
    uint64_t executed = bench.front_ends[3]->counters().sc_executed;
    uint64_t cached = bench.eth_model.counts().cached;
    b.send({protocol::fe_write(3, 0x0030, 0x5eed)});
    bench.eth_settle(bench.eth_lifetime());
    const DatagramResult* repeated = b.result(sequence);
    std::printf("  sent %d times, front-end executions %llu, answers from the cache %llu\n", repeated->sends,
                static_cast<unsigned long long>(bench.front_ends[3]->counters().sc_executed - executed),
                static_cast<unsigned long long>(bench.eth_model.counts().cached - cached));
    bench.expect(repeated->done && repeated->header == 0 && repeated->sends >= 2, "repeat answered");
    bench.expect(bench.front_ends[3]->counters().sc_executed == executed + 1, "the write executed once");
    bench.expect(bench.eth_model.counts().cached > cached, "the repeat answered from the cache");

    // A fifth endpoint while four entries are live
    std::printf("  a fifth endpoint\n");
    for (int host = 2; host < 4; ++host) all_ok(bench, bench.exchange(bench.endpoint(host), {protocol::reg_read(0)}), "entry");
    all_ok(bench, bench.exchange(a, {protocol::reg_read(0)}), "entry");
    all_ok(bench, bench.exchange(b, {protocol::reg_read(0)}), "entry");
    HostEndpoint& e = bench.endpoint(4);
    uint64_t before = bench.front_ends[4]->counters().sc_executed;
    uint16_t fifth = e.send({protocol::fe_write(4, 0x0040, 0xfeed)});
    bench.run_for(60 * kMicrosecond);
    std::printf("  RETRY_LATER answers %d, front-end executions %llu\n", e.result(fifth)->retry_answers,
                static_cast<unsigned long long>(bench.front_ends[4]->counters().sc_executed - before));
    bench.expect(e.result(fifth)->retry_answers >= 1, "fifth endpoint answered RETRY_LATER");
    bench.expect(bench.front_ends[4]->counters().sc_executed == before, "nothing of the fifth endpoint executed");
    bench.eth_settle(bench.eth_lifetime());

    // Malformed datagrams
    protocol::RequestDatagram bad;
    bad.sequence = 900;
    bad.requests = {protocol::stats_read(0, 400)};
    a.send_raw(protocol::encode(bad));
    bad.requests = {protocol::reg_read(0)};
    bad.sequence = 901;
    bad.count = 2;
    a.send_raw(protocol::encode(bad));
    bench.run_for(40 * kMicrosecond);

    // Statistics: STATS_READ word i is register 0x1100 + i
    std::printf("  link statistics\n");
    std::vector<Request> stats = {protocol::stats_read(0, 256)};
    for (int link = 0; link < kLinks; ++link) stats.push_back(protocol::reg_read(0x1100 + 16 * static_cast<uint32_t>(link) + 0xb));
    // 256 register reads outlast the shortened repeat lifetime, so this host waits longer, once an entry is free
    bench.run_traffic(bench.eth_lifetime() + 4e6);
    HostEndpoint& reader = bench.endpoint(9);
    HostSettings patient;
    patient.retry_timeout = 2000e6;
    patient.give_up = 8000e6;
    reader.set_settings(patient);
    const DatagramResult* counters = bench.exchange(reader, stats);
    if (all_ok(bench, counters, "statistics")) {
        for (int link = 0; link < kLinks; ++link) {
            uint32_t pushed = counters->reply.replies[0].data[static_cast<std::size_t>(16 * link + 0xb)];
            uint32_t read = first_word(counters, static_cast<std::size_t>(1 + link));
            if (pushed != read)
                bench.expect(false, "link " + std::to_string(link) + " SCAN_COUNT " + std::to_string(pushed) +
                                        " in STATS_READ, " + std::to_string(read) + " by REG_READ");
        }
    }

    // The history while a code passes in every BX
    std::printf("  history read-back\n");
    bench.run_traffic(4 * bench.orbit_time());
    uint32_t count = eth_read(bench, 0x0414);
    int compared = 0;
    int valid = check_history(bench, (count + 8192 - 300) % 8192, 256, compared);
    std::printf("  HISTORY_COUNT %u, %d valid entries read, %d compared with the decisions\n", count, valid, compared);
    bench.expect(valid >= 250 && compared >= 200, "history entries read and compared");

    // A trigger on a marker code stops the capture after the post-trigger entries
    std::printf("  history trigger\n");
    const ttc::OnuFrame& last = bench.onu.last_frame();
    uint32_t orbit = last.orbit + 3;
    int bunch = 100 % bench.orbit_length();
    bench.force_code(orbit, bunch, 1u << 12);
    all_ok(bench, bench.exchange(a, {protocol::reg_write(0x0411, 0x31000), protocol::reg_write(0x0412, 64),
                                     protocol::reg_write(0x0410, 0), protocol::reg_write(0x0410, 3)}),
           "history trigger settings");
    bench.run_traffic(5 * bench.orbit_time());
    const DatagramResult* trigger = bench.exchange(a, {protocol::reg_read(0x0413), protocol::reg_read(0x0415),
                                                       protocol::reg_read(0x0414)});
    uint32_t history_status = first_word(trigger, 0);
    uint32_t entry = first_word(trigger, 1);
    uint32_t stopped = first_word(trigger, 2);
    std::printf("  HISTORY_STATUS 0x%x, trigger entry %u, count %u\n", history_status, entry, stopped);
    bench.expect((history_status & 5) == 4, "history triggered and stopped");
    bench.expect(stopped == entry + 65, "capture stopped 64 entries after the trigger entry");
    const DatagramResult* marked = bench.exchange(a, {protocol::history_read(4 * (entry % 8192), 4)});
    if (all_ok(bench, marked, "trigger entry")) {
        const std::vector<uint32_t>& words = marked->reply.replies[0].data;
        bench.expect(words[0] == orbit && static_cast<int>(words[1] & 0xfff) == bunch &&
                         (words[1] >> 16 & 0x1f) == 13 && (words[3] & 0x7fffffff) == entry,
                     "trigger entry holds the marker code at orbit " + std::to_string(orbit) + " BX " +
                         std::to_string(bunch) + ", read orbit " + std::to_string(words[0]) + " word 1 " +
                         hex(words[1]));
    }
    all_ok(bench, bench.exchange(a, {protocol::reg_write(0x0410, 0), protocol::reg_write(0x0410, 1),
                                     protocol::reg_write(0x0411, 0x30000), protocol::reg_write(0x0412, 4096)}),
           "history rearmed");

    // Record datagrams and the statistics push to the monitor
    std::printf("  record datagrams and statistics push\n");
    auto shared = std::make_shared<Monitor>();
    Monitor& monitor = *shared;
    start_monitor(bench, shared);
    uint32_t first_orbit = bench.onu.last_frame().orbit + 2;
    double from = bench.now();
    bench.run_traffic(12 * bench.orbit_time());
    double span = bench.now() - from;
    uint32_t last_orbit = bench.onu.last_frame().orbit - 4;
    stop_monitor(bench, monitor);
    std::printf("  %zu record datagrams and %zu pushes in %.1f orbits\n", monitor.records.size(), monitor.pushes.size(),
                span / bench.orbit_time());
    bench.expect(monitor.records.size() + 1 >= static_cast<std::size_t>(span / bench.orbit_time()),
                 "a record datagram every orbit");
    bench.expect(monitor.pushes.size() >= 1, "no statistics push");
    compare_acks(bench, monitor, first_orbit, last_orbit);

    bench.eth_settle(bench.eth_lifetime());
    bench.eth_model.advance(bench.now());
    const ttc::eth::EthernetCounts& counts = bench.eth_model.counts();
    std::printf("  model: %llu requests, %llu executed, %llu cached, %llu RETRY_LATER, %llu MALFORMED, "
                "%llu frames from the card, %llu front-end executions matched\n",
                static_cast<unsigned long long>(counts.requests), static_cast<unsigned long long>(counts.executed),
                static_cast<unsigned long long>(counts.cached), static_cast<unsigned long long>(counts.retry),
                static_cast<unsigned long long>(counts.malformed), static_cast<unsigned long long>(counts.frames),
                static_cast<unsigned long long>(bench.eth_model.ledger().matched()));
    bench.expect(counts.malformed == 2, "two MALFORMED answers");
}

// The port alone, before the links are up, for the planted cases and the datagrams cut inside the header
void eth_quick(Testbench& bench)
{
    bench.power_on_reset(0.5e6);
    bench.run_for(20e6);
    bench.eth_wait_quarantine();
    HostEndpoint& a = bench.endpoint(0);
    bench.hosts.arp(a.mac(), a.endpoint().ip, kCardIp);
    bench.hosts.ping(a.mac(), a.endpoint().ip, kCardIp, 1, 1, ttc::eth::Bytes(100, 0x42));
    bench.run_for(20e6);
    all_ok(bench, bench.exchange(a, {protocol::reg_read(0x0000), protocol::reg_read(0x0402), protocol::reg_read(0x0013)}),
           "reads");
    all_ok(bench, bench.exchange(a, {protocol::reg_write(0x0014, 128), protocol::reg_read(0x0014)}), "write");
    bench.expect(bench.hosts.arp_replies() == 1 && bench.hosts.echo_replies() == 1, "ARP and echo replies");
    if (bench.options.number("header_cuts", 0) != 0) {
        std::printf("  datagrams cut inside the header\n");
        header_cuts(bench);
    }
    std::printf("  %llu frames from the card, worst rgmii_txc setup %.0f ps and hold %.0f ps\n",
                static_cast<unsigned long long>(bench.eth_model.counts().frames), bench.rgmii_out.worst_setup(),
                bench.rgmii_out.worst_hold());
}

// CI: each eth domain reset alone in traffic, an access in the first cycle after it
void eth_resets(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();
    HostEndpoint& a = bench.endpoint(0);
    HostEndpoint& b = bench.endpoint(1);

    for (int bit : {3, 4}) {
        std::string domain = bit == 3 ? "eth_rx" : "eth_tx";
        ResetWatch* watch = bench.reset_watch(domain);
        if (!watch || !watch->valid()) {
            bench.expect(false, "no way to watch the " + domain + " reset");
            continue;
        }

        // Traffic from a second endpoint across the reset
        std::printf("  %s reset at %.3f us\n", domain.c_str(), bench.now() * 1e-6);
        for (int i = 0; i < 8; ++i)
            b.send({protocol::fe_write(5, 0x0050, static_cast<uint32_t>(bit << 8 | i)), protocol::reg_read(0x0011)});
        uint64_t releases = watch->releases();
        const DatagramResult* request = bench.exchange(a, {protocol::reg_write(0x0010, 1u << bit)});
        all_ok(bench, request, "SOFT_RESET write");
        double limit = bench.now() + 400 * kMicrosecond;
        // Datagrams back to back across the release, the last ones starting right after it
        while (!watch->asserted() && bench.now() < limit && !bench.timed_out())
            bench.bench.run_until(static_cast<Time>(bench.now() + 1000));
        std::vector<uint16_t> burst;
        for (int host = 2; host < 4; ++host) {
            HostEndpoint& each = bench.endpoint(host);
            each.set_pipeline(true);
            for (int i = 0; i < 3; ++i) burst.push_back(each.send({protocol::reg_read(0x0402)}));
        }
        uint16_t first = a.send({protocol::reg_read(0x0000), protocol::reg_read(0x0402)});
        bench.eth_settle(2 * bench.eth_lifetime());
        for (int host = 2; host < 4; ++host) bench.endpoint(host).set_pipeline(false);
        bench.expect(watch->releases() > releases, domain + " reset not released within 400 us of the write");
        std::printf("  %s reset held from %.3f to %.3f us, %.1f us after the write was answered\n", domain.c_str(),
                    watch->last_assert() * 1e-6, watch->last_release() * 1e-6,
                    (watch->last_assert() - request->answered) * 1e-6);
        bench.expect(watch->last_assert() - request->answered > 150 * kMicrosecond,
                     domain + " reset started less than 200 us after the reply");
        const DatagramResult* answer = a.result(first);
        if (bit == 3) {
            all_ok(bench, answer, "access right after the eth_rx reset");
        } else {
            std::printf("  first access after the release: %d RETRY_LATER answers, %s\n", answer->retry_answers,
                        answer->done && !answer->gave_up ? "then accepted" : "gave up in the quarantine");
            bench.expect(answer->retry_answers >= 1, "RETRY_LATER in the quarantine after the eth_tx reset");
            bench.eth_wait_quarantine();
            all_ok(bench, bench.exchange(a, {protocol::reg_read(0x0000)}), "access after the quarantine");
        }
    }
}

namespace {

// The top level as the protocol cases see it
class TopRig : public ProtocolRig {
public:
    explicit TopRig(Testbench& bench) : bench_(bench)
    {
        for (int link = 0; link < kLinks; ++link) {
            ttc::FrontEndModel& front_end = *bench.front_ends[static_cast<std::size_t>(link)];
            front_end.on_execute = [this, link](uint8_t operation, uint16_t address, uint32_t data, uint32_t value) {
                bench_.eth_model.ledger().executed(link, operation, address, data, value);
                executions[link].push_back({bench_.now(), operation, address, data});
            };
            front_end.on_request = [this, link](const ttc::FrontEndMessage& message, bool lost) {
                messages[link].push_back({bench_.now(), message.operation, message.sequence, message.address,
                                          message.data, lost});
            };
        }
    }

    HostEndpoint& host(const std::string& name) override
    {
        return bench_.endpoint(name.empty() ? 0 : name[0] - 'A' + 1);
    }
    EthernetHosts& hosts() override { return bench_.hosts; }
    double now() const override { return bench_.now(); }
    void run_for(double span) override { bench_.run_traffic(span); }
    double lifetime() const override { return bench_.eth_lifetime(); }
    void fail(const std::string& kind, const std::string& message) override { bench_.checker.fail(bench_.now(), kind, message); }
    bool stopped() const override { return bench_.timed_out(); }

    void front_end(int link, const std::string& control, double value) override
    {
        ttc::FrontEndModel& front_end = *bench_.front_ends[static_cast<std::size_t>(link)];
        if (control == "reply_delay") front_end.set_reply_delay(static_cast<int>(std::ceil(value / kBx)));
        else if (control == "hold") front_end.hold_replies(value != 0);
        else if (control == "reset") front_end.reset();
        else if (control == "lose_requests") front_end.drop_requests(static_cast<int>(value));
        else if (control == "lose_replies") front_end.drop_replies(static_cast<int>(value));
    }
    uint32_t front_end_register(int link, uint16_t address) override
    {
        return bench_.front_ends[static_cast<std::size_t>(link)]->read_register(address);
    }

    bool card_reset(const std::string& domain, bool wait) override
    {
        static const std::map<std::string, int> bits = {{"rx", 0}, {"tx", 1}, {"ctrl", 2}, {"eth_rx", 3}, {"eth_tx", 4}};
        auto bit = bits.find(domain);
        ResetWatch* watch = bench_.reset_watch(domain);
        if (bit == bits.end() || !watch || !watch->valid()) return false;
        uint64_t releases = watch->releases();
        bool card = domain == "rx" || domain == "tx" || domain == "ctrl";
        if (card) window_ = bench_.checker.open_window(bench_.now() - kLatency - 2 * kBx, true, domain + " reset");

        // A ctrl reset holds rx and tx through the whole calibration
        if (domain == "ctrl") {
            bench_.eth_model.registers().unavailable("rx", bench_.now(), bench_.now() + 4000e6);
            bench_.eth_model.registers().unavailable("tx", bench_.now(), bench_.now() + 4000e6);
        }
        RegisterPort::Result written = bench_.access(true, bench_.register_address("SOFT_RESET"), 1u << bit->second);
        if (!written.done || written.error) return false;
        if (!wait && !card) return true;

        // The eth domains are reset 200 us after the write; a ctrl reset needs its settings back at once
        double limit = bench_.now() + 400e6;
        bool through = !card || domain == "ctrl";
        while ((through ? watch->releases() == releases : !watch->asserted() && watch->releases() == releases) &&
               bench_.now() < limit && !bench_.timed_out())
            bench_.bench.run_until(static_cast<Time>(bench_.now() + 1000));
        if (domain == "ctrl") bench_.write_register("ORBIT_LENGTH", static_cast<uint32_t>(bench_.orbit_length()));
        return watch->releases() > releases || watch->asserted();
    }
    double released(const std::string& domain) override
    {
        ResetWatch* watch = bench_.reset_watch(domain);
        return watch ? watch->last_release() : -1;
    }
    bool wait_ready() override
    {
        bool ready = bench_.wait_ready(bench_.options.number("ready_timeout_us", 4000) * 1e6, "protocol case reset");
        if (ready) {
            bench_.eth_model.registers().available("rx", bench_.now());
            bench_.eth_model.registers().available("tx", bench_.now());
        }
        if (ready && window_ != static_cast<std::size_t>(-1)) bench_.checker.close_window(window_, bench_.now());
        window_ = static_cast<std::size_t>(-1);
        if (ready && bench_.options.has("track_interval"))
            bench_.write_register("TRACK_INTERVAL", static_cast<uint32_t>(bench_.options.number("track_interval", ttc::kTrackIntervalDefault)));
        return ready;
    }

private:
    Testbench& bench_;
    std::size_t window_ = static_cast<std::size_t>(-1);
};

}  // namespace

// CI: the counterexamples of the protocol models as directed cases, after one bring-up
void protocol_cases(Testbench& bench)
{
    std::string list = bench.options.text("cases", "");
    std::vector<std::string> names;
    for (std::size_t start = 0; start <= list.size() && !list.empty();) {
        std::size_t comma = list.find(',', start);
        if (comma == std::string::npos) comma = list.size();
        names.push_back(list.substr(start, comma - start));
        start = comma + 1;
    }
    std::printf("STEPS %zu\n", names.size());
    long seed = static_cast<long>(bench.options.number("seed", 1));
    bool started = start_card(bench);
    if (started) bench.eth_wait_quarantine();
    TopRig rig(bench);
    std::string folder = bench.options.text("cases_dir", "tests/cases/protocol");
    for (const std::string& name : names) {
        uint64_t before = bench.checker.totals().failures;
        std::printf("== step %s at %.3f us\n", name.c_str(), bench.now() * 1e-6);
        int checks = 0;
        if (!started || bench.gave_up()) {
            bench.expect(false, "case " + name + " not run, the card did not come up");
        } else {
            // Every entry of the case before has lapsed, and every quarantine has passed
            bench.eth_settle(20 * bench.eth_lifetime());
            bench.run_traffic(bench.eth_lifetime() + 4e6);
            bench.eth_wait_quarantine();
            ProtocolCase one(rig, folder + "/" + name + ".txt");
            one.run();
            checks = one.checks();
            bench.eth_settle(20 * bench.eth_lifetime());
            bench.eth_model.advance(bench.now());
        }
        uint64_t failures = bench.checker.totals().failures - before;
        std::printf("RESULT %s seed %ld: %s (%d checks, %llu failures)\n", name.c_str(), seed,
                    failures == 0 ? "PASS" : "FAIL", checks, static_cast<unsigned long long>(failures));
        std::fflush(stdout);
    }
}
namespace {

// Work repeated at a fixed step while a flag stays set
void repeat_every(Testbench& bench, double step, const bool& active, std::function<void()> work)
{
    auto tick = std::make_shared<std::function<void()>>();
    *tick = [&bench, step, &active, work, tick] {
        if (!active) return;
        work();
        bench.bench.at(static_cast<Time>(bench.now() + step), *tick);
    };
    bench.bench.at(static_cast<Time>(bench.now() + step), *tick);
}

// Limited wire bytes against the bucket, and the lowest and highest bytes per window
void check_limiter(Testbench& bench, double from, double to, double window, const std::string& phase)
{
    double rate = 50e6 * (1 + bench.options.number("osc_ppm", 0) * 1e-6);
    double excess = bench.hosts.wire().worst_excess(rate, 3076);
    auto [low, high] = bench.hosts.wire().window_range(from, to, window, true);
    auto [total_low, total_high] = bench.hosts.wire().window_range(from, to, window, false);
    double bound = rate * window * 1e-12 + 3076;
    std::printf("  %s: limited wire bytes %.0f to %.0f per %.0f us window (bound %.0f), worst excess over "
                "LIMIT_RATE x T + 3,076 of %.1f bytes, all frames %.0f to %.0f\n",
                phase.c_str(), low, high, window * 1e-6, bound, excess, total_low, total_high);
    bench.expect(excess <= 8, phase + ": limited wire bytes above LIMIT_RATE x T + 3,076");
    bench.expect(low >= 0.9 * rate * window * 1e-12, phase + ": the limiter passed less than 90% of its rate");
    double budget = (rate + 3.801e6 + 0.011e6) * window * 1e-12 + 3076 + 338 + 1098;
    bench.expect(total_high <= budget, phase + ": all frames above the Ethernet budget");
}

}  // namespace

// Release R6: saturation with one-request and with full datagrams
void saturation(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();
    auto shared = std::make_shared<Monitor>();
    Monitor& monitor = *shared;
    start_monitor(bench, shared, 100);
    double span = bench.options.number("phase_us", 2000) * 1e6;
    double window = bench.options.number("window_us", 200) * 1e6;
    std::optional<uint32_t> drops_before = quiet_read(bench, 0x0444);

    // Phase 1: four closed-loop endpoints of one request and four that flood at line rate. The
    // requests read the eth block, which the engine serves itself, so the replies outrun the limiter.
    std::printf("  phase 1: one-request datagrams, four endpoints in a loop and four flooding\n");
    bench.eth_model.set_congested(true);
    bool active = true;
    double from = bench.now();
    repeat_every(bench, 1e6, active, [&bench] {
        for (int host = 1; host <= 4; ++host)
            if (bench.endpoint(host).idle()) bench.endpoint(host).send({protocol::reg_read(0x0402)});
    });
    int next = 0;
    for (int host = 5; host <= 8; ++host) bench.endpoint(host).set_pipeline(true);
    repeat_every(bench, 0.25e6, active, [&bench, &next] {
        while (bench.rgmii.queued() < 2) bench.endpoint(5 + next++ % 4).send({protocol::reg_read(0x0402)});
    });
    bench.run_traffic(span);
    active = false;
    double to = bench.now();
    std::optional<uint32_t> drops_after = quiet_read(bench, 0x0444);
    bench.eth_model.advance(bench.now(), true);
    bench.eth_model.set_congested(false);
    check_limiter(bench, from + window, to, window, "phase 1");
    if (drops_before && drops_after) {
        std::printf("  RX_DROP_COUNT grew by %u\n", *drops_after - *drops_before);
        bench.expect(*drops_after > *drops_before, "the flood never filled the receive buffer");
    }

    // Phase 2: full datagrams of 120 requests, closed loop
    std::printf("  phase 2: datagrams of 120 requests, four endpoints in a loop\n");
    active = true;
    from = bench.now();
    std::vector<Request> full(120, protocol::reg_read(0x0402));
    repeat_every(bench, 1e6, active, [&bench, &full] {
        for (int host = 1; host <= 4; ++host)
            if (bench.endpoint(host).idle()) bench.endpoint(host).send(full);
    });
    bench.run_traffic(span);
    active = false;
    to = bench.now();
    bench.eth_settle(20 * bench.eth_lifetime());
    check_limiter(bench, from + window, to, window, "phase 2");

    // Records: every orbit's datagram in time, none lost in the link block
    quiet_read(bench, 0x0452);
    stop_monitor(bench, monitor);
    std::printf("  %zu record datagrams\n", monitor.records.size());
    bench.expect(monitor.records.size() + 2 >= static_cast<std::size_t>(2 * span / bench.orbit_time()),
                 "a record datagram every orbit");
    for (int link = 0; link < kLinks; ++link) {
        uint32_t lost = 0;
        bench.read_register("LINK" + std::to_string(link) + "_RECORD_DROP_COUNT", lost);
        if (lost != 0) bench.expect(false, "link " + std::to_string(link) + " dropped " + std::to_string(lost) + " records");
    }
}

// Release R7: one front-end flooded with writes while the other links carry requests
void flood(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();
    double span = bench.options.number("flood_us", 3000) * 1e6;
    bench.front_ends[0]->set_reply_delay(static_cast<int>(bench.options.number("front_end_delay_bx", 160)));
    bench.eth_model.set_link_statuses(0, 0);

    // Four endpoints keep link 0 busy; a request refused with QUEUE_FULL goes again in the next datagram
    HostSettings patient;
    patient.retry_timeout = 40e9;
    patient.give_up = 160e9;
    std::map<int, std::deque<uint32_t>> pending;
    std::map<int, uint32_t> next_value;
    uint64_t refused = 0;
    for (int host = 1; host <= 4; ++host) {
        bench.endpoint(host).set_settings(patient);
        next_value[host] = static_cast<uint32_t>(host) << 24;
    }
    bool active = true;
    repeat_every(bench, 2e6, active, [&bench, &pending, &next_value, &refused] {
        for (int host = 1; host <= 4; ++host) {
            HostEndpoint& endpoint = bench.endpoint(host);
            if (!endpoint.idle()) continue;
            const DatagramResult* last = endpoint.result(endpoint.last_sequence());
            if (last && last->done)
                for (std::size_t i = 0; i < last->reply.replies.size(); ++i)
                    if (last->reply.replies[i].status == 1) {
                        pending[host].push_back(last->requests[i].data);
                        ++refused;
                    }
            std::vector<Request> writes;
            while (!pending[host].empty() && writes.size() < 120) {
                writes.push_back(protocol::fe_write(0, 0x0100, pending[host].front()));
                pending[host].pop_front();
            }
            while (writes.size() < 120) writes.push_back(protocol::fe_write(0, 0x0100, next_value[host]++));
            endpoint.send(writes);
        }
    });

    // Requests on the other links, timed. Their replies pass the limiter behind the full
    // replies of the flood, so this host waits longer than the others before it repeats.
    double worst = 0;
    int rounds = 0;
    HostEndpoint& other = bench.endpoint(5);
    HostSettings waiting;
    waiting.retry_timeout = 1000e6;
    waiting.give_up = 4000e6;
    other.set_settings(waiting);
    repeat_every(bench, 1e6, active, [&bench, &other, &worst, &rounds] {
        if (!other.idle()) return;
        const DatagramResult* last = other.result(other.last_sequence());
        if (last && last->done) {
            worst = std::max(worst, last->answered - last->first_sent);
            ++rounds;
            if (last->gave_up) bench.expect(false, "a datagram on the other links got no reply");
            for (const auto& reply : last->reply.replies)
                if (reply.status != 0) bench.expect(false, "a request on another link ended " + std::string(protocol::status_name(reply.status)));
        }
        std::vector<Request> requests;
        for (int link = 1; link < kLinks; ++link) {
            requests.push_back(protocol::fe_write(link, 0x0200, static_cast<uint32_t>(rounds)));
            requests.push_back(protocol::fe_read(link, 0x0200));
        }
        other.send(requests);
    });
    bench.run_traffic(span);
    active = false;
    bench.eth_settle(40 * bench.eth_lifetime());
    bench.run_traffic(bench.eth_lifetime());

    // The ledger checks at the end that every OK write ran once and in order
    uint64_t executions = bench.eth_model.ledger().executions();
    std::printf("  link 0: %llu QUEUE_FULL answers sent again; %d rounds on links 1 to 15, worst %.1f us; %llu "
                "front-end executions in all\n",
                static_cast<unsigned long long>(refused), rounds, worst * 1e-6,
                static_cast<unsigned long long>(executions));
    bench.expect(refused > 0, "link 0 never answered QUEUE_FULL");
    bench.expect(rounds >= 10, "too few rounds on the other links");
    bench.expect(worst < bench.options.number("other_link_us", 300) * 1e6,
                 "requests on the other links slowed to " + std::to_string(worst * 1e-6) + " us");
    bench.front_ends[0]->set_reply_delay(0);
}

// Release R9b: an Ethernet stall during full-rate triggers; records are dropped and counted, never busy
void eth_stall(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();
    auto shared = std::make_shared<Monitor>();
    Monitor& monitor = *shared;
    start_monitor(bench, shared, 0);

    // Every front-end sends BUFFER messages back to back while a code passes in every BX
    std::printf("  BUFFER messages back to back on every link\n");
    for (auto& front_end : bench.front_ends) front_end->set_buffer_period(1);
    bench.run_traffic(bench.options.number("orbits", 6) * bench.orbit_time());
    std::size_t before = monitor.records.size();

    // The transmitter stops for an eth_tx reset, which also clears the monitor settings, so the
    // records of every orbit after it are dropped and counted until the monitor is set again
    std::printf("  eth_tx reset in the record traffic\n");
    ResetWatch* watch = bench.reset_watch("eth_tx");
    uint64_t releases = watch->releases();
    RegisterPort::Result written = bench.access(true, bench.register_address("SOFT_RESET"), 1u << 4);
    bench.expect(written.done && !written.error, "SOFT_RESET write");
    double limit = bench.now() + 400e6;
    while (watch->releases() == releases && bench.now() < limit && !bench.timed_out()) bench.run_traffic(2e6);
    bench.expect(watch->releases() > releases, "no eth_tx reset within 400 us of the SOFT_RESET write");
    bench.run_traffic(bench.options.number("orbits", 6) * bench.orbit_time());
    bench.eth_wait_quarantine();
    std::size_t at_release = 0;
    for (const Monitor::Record& record : monitor.records)
        if (record.when < watch->last_assert()) ++at_release;
    std::optional<uint32_t> lost = quiet_read(bench, 0x0453);
    std::size_t stalled = monitor.records.size();
    bench.expect(stalled == at_release, std::to_string(stalled - at_release) +
                                            " record datagrams after the reset cleared the monitor settings");
    start_monitor(bench, shared, 0);
    bench.run_traffic(bench.options.number("orbits", 6) * bench.orbit_time());
    for (auto& front_end : bench.front_ends) front_end->set_buffer_period(0);
    bench.run_traffic(2 * bench.orbit_time());
    stop_monitor(bench, monitor);

    uint64_t link_lost = 0;
    for (int link = 0; link < kLinks; ++link) {
        uint32_t value = 0;
        bench.read_register("LINK" + std::to_string(link) + "_RECORD_DROP_COUNT", value);
        link_lost += value;
    }
    uint64_t buffers = 0;
    for (const auto& [link, count] : monitor.buffer_counts) buffers += count;
    std::printf("  record datagrams: %zu before the reset, %zu up to the new monitor settings, %zu in all, with "
                "%llu BUFFER records; RECORD_LOST_COUNT %s after the reset, link record drops %llu\n",
                before, stalled, monitor.records.size(), static_cast<unsigned long long>(buffers),
                lost ? std::to_string(*lost).c_str() : "unread", static_cast<unsigned long long>(link_lost));
    bench.expect(lost && *lost > 0, "no record was dropped and counted after the reset");
    bench.expect(monitor.records.size() > stalled, "no record datagram after the monitor was set again");
    bench.expect(buffers > 0, "no BUFFER record in the summaries");
    check_delivery(bench);
}

// Release R9c: register access during each domain's reset and during clock loss
void access_in_resets(Testbench& bench)
{
    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();
    HostEndpoint& a = bench.endpoint(0);

    // A soft reset of rx, tx and ctrl with accesses to each block while it is held
    for (const std::string domain : {"rx", "tx", "ctrl"}) {
        std::printf("  %s reset with accesses over Ethernet\n", domain.c_str());
        ResetWatch* watch = bench.reset_watch(domain);
        std::size_t window = bench.checker.open_window(bench.now() - kLatency - 2 * kBx, true, domain + " reset");
        uint32_t bit = domain == "rx" ? 1 : domain == "tx" ? 2 : 4;
        bench.eth_model.registers().unavailable("rx", bench.now(), bench.now() + 2000e6);
        bench.eth_model.registers().unavailable("tx", bench.now(), bench.now() + 2000e6);
        uint16_t sequence = a.send({protocol::reg_read(0x0105), protocol::reg_read(0x0202),
                                    protocol::reg_write(0x1002, 5), protocol::reg_read(0x1002),
                                    protocol::reg_read(0x0013)});
        bench.access(true, bench.register_address("SOFT_RESET"), bit);
        if (domain == "ctrl") {
            uint64_t releases = watch->releases();
            while (watch->releases() == releases && !bench.timed_out()) bench.bench.run_until(static_cast<Time>(bench.now() + 1000));
            bench.write_register("ORBIT_LENGTH", static_cast<uint32_t>(bench.orbit_length()));
        }
        bench.eth_settle(20 * bench.eth_lifetime());
        const DatagramResult* result = a.result(sequence);
        if (result->done && result->header == 0)
            std::printf("  statuses %s %s %s %s %s\n", protocol::status_name(result->reply.replies[0].status),
                        protocol::status_name(result->reply.replies[1].status),
                        protocol::status_name(result->reply.replies[2].status),
                        protocol::status_name(result->reply.replies[3].status),
                        protocol::status_name(result->reply.replies[4].status));
        bench.expect(result->done && result->header == 0, "datagram during the " + domain + " reset answered");
        if (!bench.wait_ready(bench.options.number("ready_timeout_us", 4000) * 1e6, domain + " reset")) return;
        bench.checker.close_window(window, bench.now());
        bench.eth_model.registers().available("rx", bench.now());
        bench.eth_model.registers().available("tx", bench.now());

        // A write that timed out never runs later
        uint32_t value = eth_read(bench, 0x1002);
        bool timed_out = result->done && result->reply.replies.size() > 2 && result->reply.replies[2].status == 2;
        std::printf("  TRACK_INTERVAL %u after the reset, the write ended %s\n", value,
                    result->reply.replies.size() > 2 ? protocol::status_name(result->reply.replies[2].status) : "?");
        if (timed_out) bench.expect(value != 5, "a timed-out write of TRACK_INTERVAL ran later");
        eth_write(bench, 0x1002, static_cast<uint32_t>(bench.options.number("track_interval", ttc::kTrackIntervalDefault)));
    }

    // Clock loss: accesses while the rx and tx domains are held, none of them run later
    std::printf("  clock loss with accesses over Ethernet\n");
    const ttc::OnuFrame& last = bench.onu.last_frame();
    bench.onu.stop_at(last.index + 20, 5);
    while (bench.onu.running() && !bench.timed_out()) bench.run_for(kBx);
    double lost = bench.now();
    std::size_t window = bench.checker.open_window(lost - kLatency - 4 * kBx, true, "clock loss");
    bench.checker.expect_busy(lost + 2e6, lost + 100e6);
    bench.eth_model.registers().unavailable("rx", lost, lost + 4000e6);
    bench.eth_model.registers().unavailable("tx", lost, lost + 4000e6);
    bench.run_for(1e6);
    uint16_t during = a.send({protocol::reg_write(0x1002, 0x777), protocol::reg_read(0x0105)});
    bench.eth_settle(20 * bench.eth_lifetime());
    const DatagramResult* result = a.result(during);
    bench.expect(result->done && result->header == 0, "datagram during the clock loss answered");
    if (result->done && result->header == 0)
        std::printf("  in the loss: TRACK_INTERVAL write %s, RX_STATE read %s\n",
                    protocol::status_name(result->reply.replies[0].status),
                    protocol::status_name(result->reply.replies[1].status));
    bench.run_for(100e6);
    const DatagramResult* holdover = bench.exchange(a, {protocol::reg_read(0x1002), protocol::reg_read(0x0005)});
    if (holdover->done && holdover->header == 0 && result->reply.replies[0].status == 2 &&
        holdover->reply.replies[0].status == 0)
        bench.expect(holdover->reply.replies[0].data[0] != 0x777, "a timed-out write ran in holdover");
    double back = bench.now() + bench.random.uniform() * kBx;
    bench.onu.restart_at(back);
    bench.run_for(kBx);
    if (!bench.wait_ready(bench.options.number("ready_timeout_us", 4500) * 1e6, "clock return")) return;
    bench.checker.close_window(window, bench.now());
    bench.eth_model.registers().available("rx", bench.now());
    bench.eth_model.registers().available("tx", bench.now());
    all_ok(bench, bench.exchange(a, {protocol::reg_read(0x0000), protocol::reg_read(0x1002)}), "access after the return");
}

namespace {

// Reads of one front-end register, one datagram after another
struct LinkPoll {
    bool active = true;
    std::optional<uint16_t> pending;
    uint32_t sent = 0;
    double last_ok = -1;         // reply of the latest read that ended OK
    uint32_t last_data = 0;
    std::map<std::string, int> outcomes;
};

// LINK_ERROR_COUNT of every link, over Ethernet
void check_link_errors(Testbench& bench, const std::string& when)
{
    std::vector<Request> reads;
    for (int link = 0; link < kLinks; ++link) reads.push_back(protocol::reg_read(0x0460 + static_cast<uint32_t>(link)));
    const DatagramResult* result = bench.exchange(bench.endpoint(2), reads);
    if (!all_ok(bench, result, "LINK_ERROR_COUNT read")) return;
    std::string counts;
    bool clear = true;
    for (int link = 0; link < kLinks; ++link) {
        uint32_t count = first_word(result, static_cast<std::size_t>(link));
        counts += " " + std::to_string(count);
        clear &= count == 0;
    }
    std::printf("  LINK_ERROR_COUNT %s:%s\n", when.c_str(), counts.c_str());
    if (!clear)
        bench.checker.fail(bench.now(), "link errors",
                           "LINK_ERROR_COUNT of links 0 to 15 reads" + counts + " " + when +
                               ": a front-end that follows the rules never causes a count (register protocol, "
                               "Front-end links)");
}

}  // namespace

// Front-end reads across every link start: bring-up, a tx reset and the return from holdover
void link_start(Testbench& bench)
{
    int link = static_cast<int>(bench.options.number("poll_link", 3));
    uint16_t address = static_cast<uint16_t>(bench.options.number("poll_address", 1));

    // Give every front-end register a value of its own, so that data 0 from a stale reply cannot pass
    constexpr uint16_t kRegisters = 64;
    for (int each = 0; each < kLinks; ++each)
        for (uint16_t offset = 0; offset < kRegisters; ++offset)
            bench.front_ends[static_cast<std::size_t>(each)]->write_register(
                static_cast<uint16_t>(address + offset),
                0xfe000000u | static_cast<uint32_t>(each) << 16 | static_cast<uint16_t>(address + offset));
    ttc::FrontEndModel& polled = *bench.front_ends[static_cast<std::size_t>(link)];

    // While a link is down a read ends UNAVAILABLE, and one lost in a reset or holdover TIMEOUT
    bench.eth_model.set_link_statuses(link, static_cast<ttc::eth::StatusSet>(
                                                ttc::eth::status_bit(protocol::Status::Timeout) |
                                                ttc::eth::status_bit(protocol::Status::Reset) |
                                                ttc::eth::status_bit(protocol::Status::Unavailable)));

    // Every SYNC that reaches a front-end
    auto syncs = std::make_shared<std::vector<std::vector<double>>>(kLinks);
    for (int each = 0; each < kLinks; ++each)
        bench.front_ends[static_cast<std::size_t>(each)]->on_request = [&bench, syncs, each](
                                                                           const ttc::FrontEndMessage& message, bool lost) {
            if (!lost && message.operation == 3) (*syncs)[static_cast<std::size_t>(each)].push_back(bench.now());
        };

    // Poll FE_READ from the end of the quarantine on; every read that ends OK must carry the front-end's data
    auto poll = std::make_shared<LinkPoll>();
    HostEndpoint& poller = bench.endpoint(1);
    std::printf("  FE_READ of 0x%04x to 0x%04x on link %d in turn, polled from the end of the quarantine on\n", address,
                address + kRegisters - 1, link);
    repeat_every(bench, kMicrosecond, poll->active, [&bench, &poller, &polled, poll, link, address] {
        double open = bench.eth_tx_release() + bench.eth_lifetime() + 4 * kMicrosecond;
        if (bench.eth_tx_release() < 0 || bench.now() < open || !poller.idle()) return;
        const DatagramResult* result = poll->pending ? poller.result(*poll->pending) : nullptr;
        if (result && result->done) {
            bool answered = !result->gave_up && result->header == 0 && !result->reply.replies.empty();
            uint8_t status = answered ? result->reply.replies[0].status : 0xff;
            poll->outcomes[answered ? protocol::status_name(status) : "no reply"]++;
            if (status == 0) {
                uint16_t read = static_cast<uint16_t>(result->requests[0].address);
                uint32_t data = result->reply.replies[0].data.empty() ? 0 : result->reply.replies[0].data[0];
                uint32_t held = polled.read_register(read);
                poll->last_ok = result->answered;
                poll->last_data = data;
                if (data != held) {
                    char text[360];
                    std::snprintf(text, sizeof text,
                                  "FE_READ of 0x%04x on link %d sent at %.3f us and answered at %.3f us ended OK with "
                                  "data 0x%08x, but the front-end held 0x%08x from before it was sent: a reply "
                                  "completes only the request whose sequence number it carries (register protocol, "
                                  "Front-end links)",
                                  read, link, result->first_sent * 1e-6, result->answered * 1e-6, data, held);
                    bench.checker.fail(bench.now(), "front-end read data", text);
                }
            }
        }

        // A new value before every read, so that a reply of an earlier read shows in its data. The
        // registers are read in turn, so that the ledger cannot match a read that ended TIMEOUT
        // without executing to the next read's execution.
        ++poll->sent;
        uint16_t next = static_cast<uint16_t>(address + poll->sent % kRegisters);
        polled.write_register(next, 0xfe000000u | static_cast<uint32_t>(link) << 16 | (poll->sent & 0xffffu));
        poll->pending = poller.send({protocol::fe_read(link, next)});
    });

    // A sender repeats a SYNC only when its timer of 20 us runs out. A SYNC's way to the front-end varies by
    // less than 5 us (the wait for a TIMING message, the message, the crossing and the sequencer's turn), so
    // two SYNCs reach a front-end at least 15 us apart.
    constexpr double kSyncSpacing = 15 * kMicrosecond;
    std::vector<std::size_t> judged(kLinks, 0);
    auto judge = [&](const std::string& name, double started, bool bring_up) {
        std::printf("== %s: links started at %.3f us\n", name.c_str(), started * 1e-6);
        double limit = bench.now() + bench.options.number("poll_timeout_us", 3000) * kMicrosecond;
        while (poll->last_ok < started && bench.now() < limit && !bench.timed_out()) bench.run_for(2 * kMicrosecond);
        bench.expect(poll->last_ok >= started, "no FE_READ on link " + std::to_string(link) + " ended OK after the " +
                                                   name);
        std::printf("  FE_READ on link %d ended OK at %.3f us with 0x%08x; outcomes so far:", link,
                    poll->last_ok * 1e-6, poll->last_data);
        for (const auto& [outcome, count] : poll->outcomes) std::printf(" %s %d", outcome.c_str(), count);
        std::printf("\n");

        // Replies still on their way arrive within two link timer periods
        bench.run_for(50 * kMicrosecond);
        check_link_errors(bench, "after the " + name);

        std::string counts;
        for (int each = 0; each < kLinks; ++each) {
            const std::vector<double>& seen = (*syncs)[static_cast<std::size_t>(each)];
            std::size_t& from = judged[static_cast<std::size_t>(each)];
            int since = 0;
            for (double when : seen) since += when >= started;
            counts += " " + std::to_string(since);
            if (bring_up && seen.empty())
                bench.checker.fail(bench.now(), "SYNC",
                                   "link " + std::to_string(each) + ": no SYNC reached the front-end at the " + name);
            for (std::size_t i = std::max<std::size_t>(from, 1); i < seen.size(); ++i) {
                if (seen[i] - seen[i - 1] >= kSyncSpacing) continue;
                char text[320];
                std::snprintf(text, sizeof text,
                              "link %d: SYNCs reached the front-end at %.3f and %.3f us, %.1f us apart: a SYNC is sent "
                              "again only when the 20 us link timer runs out, which is longer than the worst round "
                              "trip (register protocol, Front-end links)",
                              each, seen[i - 1] * 1e-6, seen[i] * 1e-6, (seen[i] - seen[i - 1]) * 1e-6);
                bench.checker.fail(bench.now(), "SYNC", text);
                break;
            }
            from = seen.size();
        }
        std::printf("  SYNCs per link since the links started:%s\n", counts.c_str());
    };

    // Bring-up
    if (!start_card(bench)) return;
    ResetWatch* tx = bench.reset_watch("tx");
    if (!tx || !tx->valid()) {
        bench.expect(false, "no way to watch the tx reset");
        return;
    }
    judge("bring-up", tx->last_release(), true);

    // tx resets, each a link start of its own
    int tx_resets = static_cast<int>(bench.options.number("tx_resets", 3));
    for (int reset = 1; reset <= tx_resets; ++reset) {
        if (!reset_domain(bench, "tx")) return;
        judge("tx reset " + std::to_string(reset), tx->last_release(), false);
    }

    // Clock loss, holdover and the return
    uint32_t holdovers = 0;
    bench.expect(bench.read_register("HOLDOVER_COUNT", holdovers), "HOLDOVER_COUNT read");
    int position = static_cast<int>(bench.options.number("loss_position", 7));
    if (!lose_clock(bench, 1, position, holdovers + 1)) return;
    judge("return from holdover", tx->last_release(), false);

    poll->active = false;
    bench.eth_settle(20 * bench.eth_lifetime());
    for (auto& front_end : bench.front_ends) front_end->on_request = nullptr;
}

namespace {

// Links named by an option, a comma list or "all"; 0 when a name is not a link
uint16_t links_named(const std::string& text)
{
    if (text == "all") return 0xffff;
    uint16_t links = 0;
    for (std::size_t start = 0; start <= text.size();) {
        std::size_t comma = text.find(',', start);
        if (comma == std::string::npos) comma = text.size();
        std::string name = text.substr(start, comma - start);
        char* end = nullptr;
        long link = std::strtol(name.c_str(), &end, 10);
        if (name.empty() || *end != 0 || link < 0 || link >= kLinks) return 0;
        links = static_cast<uint16_t>(links | 1u << link);
        start = comma + 1;
    }
    return links;
}

std::string link_list(uint16_t links)
{
    if (links == 0xffff) return "every link";
    std::string text;
    for (int link = 0; link < kLinks; ++link)
        if (links >> link & 1) text += (text.empty() ? "link " : ", ") + std::to_string(link);
    return text;
}

// Reads of the front-ends during a return-channel flood, and the counters read between them
struct FloodReads {
    bool polling = true;
    bool sending = true;
    std::optional<uint16_t> pending;
    std::map<int, uint32_t> expected;      // per link, the value its register held when the read was sent
    double next_send = 0;
    uint32_t sent = 0;
    uint32_t answered = 0;
    uint32_t late = 0;
    double worst = 0;
    double quiet_worst = 0;
    double flood_start = -1;
    std::map<std::string, int> outcomes;

    std::optional<uint16_t> counting;
    std::array<uint32_t, kLinks> link_errors{};
    std::optional<uint32_t> lost_baseline;
    uint32_t lost = 0;
    uint16_t reported_links = 0;
    bool reported_lost = false;

    std::map<std::string, double> first_failure;
};

// A failure of the scenario, with the first time of each kind kept for the summary
void flood_failure(Testbench& bench, FloodReads& reads, double when, const std::string& kind, const std::string& text)
{
    if (!reads.first_failure.count(kind)) reads.first_failure[kind] = when;
    bench.checker.fail(when, kind, text);
}

// LINK_ERROR_COUNT of every link and RECORD_LOST_COUNT, in one datagram
std::vector<Request> counter_reads()
{
    std::vector<Request> reads;
    for (int link = 0; link < kLinks; ++link) reads.push_back(protocol::reg_read(0x0460 + static_cast<uint32_t>(link)));
    reads.push_back(protocol::reg_read(0x0453));
    return reads;
}

// Take the counters; false when the datagram did not end OK
bool take_counters(Testbench& bench, FloodReads& reads, uint16_t flooded, const DatagramResult* result)
{
    bool answered = result && result->done && !result->gave_up && result->header == 0 &&
                    result->reply.replies.size() == kLinks + 1;
    for (std::size_t i = 0; answered && i < result->reply.replies.size(); ++i)
        answered &= result->reply.replies[i].status == 0;
    if (!answered) {
        bench.checker.fail(bench.now(), "scenario", "LINK_ERROR_COUNT and RECORD_LOST_COUNT read did not end OK");
        return false;
    }
    double when = result->answered;
    for (int link = 0; link < kLinks; ++link) {
        reads.link_errors[static_cast<std::size_t>(link)] = first_word(result, static_cast<std::size_t>(link));
        bool counted = reads.link_errors[static_cast<std::size_t>(link)] != 0;
        if (!counted || !(flooded >> link & 1) || reads.reported_links >> link & 1) continue;
        reads.reported_links = static_cast<uint16_t>(reads.reported_links | 1u << link);
        char text[300];
        std::snprintf(text, sizeof text,
                      "LINK_ERROR_COUNT of flooded link %d reads %u: a front-end that follows the rules never causes "
                      "a count, and the 20 us link timer is longer than the worst round trip (register protocol, "
                      "Front-end links)",
                      link, reads.link_errors[static_cast<std::size_t>(link)]);
        flood_failure(bench, reads, when, "link errors", text);
    }
    uint32_t lost = first_word(result, kLinks);
    if (!reads.lost_baseline) reads.lost_baseline = lost;
    reads.lost = lost - *reads.lost_baseline;
    if (reads.lost != 0 && !reads.reported_lost) {
        reads.reported_lost = true;
        flood_failure(bench, reads, when, "records lost",
                      "RECORD_LOST_COUNT rose by " + std::to_string(reads.lost) +
                          " while the monitor was set: nothing is dropped for lack of room (register protocol, "
                          "Return-record rate)");
    }
    return true;
}

// One answered read datagram: every read OK with the front-end's data, within the bound
void judge_reads(Testbench& bench, FloodReads& reads, const DatagramResult* result, double bound)
{
    ++reads.answered;
    double when = result->answered;
    double trip = result->answered - result->first_sent;
    bool flooding = reads.flood_start >= 0 && result->first_sent >= reads.flood_start;
    double& worst = flooding ? reads.worst : reads.quiet_worst;
    worst = std::max(worst, trip);

    bool accepted = !result->gave_up && result->header == 0 && result->reply.replies.size() == result->requests.size();
    if (!accepted) {
        reads.outcomes[result->gave_up ? "no reply" : protocol::header_status_name(result->header)]++;
        char text[240];
        std::snprintf(text, sizeof text, "FE_READ datagram sent at %.3f us %s", result->first_sent * 1e-6,
                      result->gave_up ? "got no reply before the host gave up" : "was not ACCEPTED");
        flood_failure(bench, reads, when, "front-end read", text);
        return;
    }
    for (std::size_t i = 0; i < result->requests.size(); ++i) {
        const Request& request = result->requests[i];
        const protocol::Reply& reply = result->reply.replies[i];
        int link = request.link;
        uint32_t data = reply.data.empty() ? 0 : reply.data[0];
        uint32_t held = reads.expected[link];
        reads.outcomes[protocol::status_name(reply.status)]++;
        if (reply.status == 0 && data == held) continue;
        char text[400];
        if (reply.status != 0)
            std::snprintf(text, sizeof text,
                          "FE_READ of 0x%04x on link %d sent at %.3f us ended %s %.1f us later, expected OK with the "
                          "front-end's 0x%08x: its front-end answers in the next free slot, within the worst round "
                          "trip (register protocol, Front-end links)",
                          request.address, link, result->first_sent * 1e-6, protocol::status_name(reply.status),
                          trip * 1e-6, held);
        else
            std::snprintf(text, sizeof text,
                          "FE_READ of 0x%04x on link %d sent at %.3f us ended OK with data 0x%08x, but the front-end "
                          "held 0x%08x from before it was sent",
                          request.address, link, result->first_sent * 1e-6, data, held);
        flood_failure(bench, reads, when, "front-end read", text);
    }
    if (trip > bound) {
        ++reads.late;
        char text[400];
        std::snprintf(text, sizeof text,
                      "FE_READ datagram sent at %.3f us answered after %.2f us, beyond the bound of %.2f us, which "
                      "adds the Ethernet path to the worst link round trip of 11.1 us (register protocol, Front-end "
                      "links)",
                      result->first_sent * 1e-6, trip * 1e-6, bound * 1e-6);
        flood_failure(bench, reads, when, "round trip", text);
    }
}

}  // namespace

// Review row E1: front-ends fill their return channels with BUFFER messages while a host reads them
void return_flood(Testbench& bench)
{
    uint16_t flooded = links_named(bench.options.text("flood_links", "5"));
    uint16_t polled = links_named(bench.options.text("read_links", bench.options.text("flood_links", "5")));
    double span = bench.options.number("flood_us", 2000) * kMicrosecond;
    double gap = bench.options.number("read_gap_us", 20) * kMicrosecond;
    double quiet = bench.options.number("quiet_us", 60) * kMicrosecond;
    bench.expect(flooded != 0 && polled != 0, "flood_links and read_links take link numbers 0 to 15, or all");
    if (flooded == 0 || polled == 0) return;

    // Answer bound for one read datagram. The link part is the worst link round trip of 11.1 us
    // (register protocol, Front-end links), which counts both clock-domain crossings and 4 us of
    // front-end response. The Ethernet part adds two turns of the link sequencer (about 1 us each,
    // to send and to complete), the request and its reply on the wire at 8 ns per byte, the receive
    // buffer read at one byte per eth_tx_clk cycle, and a record datagram on the wire and another
    // waiting ahead of the reply at the transmit arbiter (338 wire bytes each). The limiter never
    // holds the reply, because its bucket of 3,076 bytes refills in the gap between reads.
    int requests = __builtin_popcount(polled);
    double payload = 8 + 12.0 * requests;
    double wire = std::max(payload + 28, 46.0) + 38;
    constexpr double kByte = 8e3;
    double bound = 11.1 * kMicrosecond + 2 * kMicrosecond + 2 * wire * kByte + (payload + 42) * kByte + 2 * 338 * kByte;

    // Give every front-end register a value of its own, so that data from a stale reply cannot pass
    constexpr uint16_t kFirst = 0x0100;
    constexpr uint16_t kRegisters = 64;
    for (int link = 0; link < kLinks; ++link)
        for (uint16_t offset = 0; offset < kRegisters; ++offset)
            bench.front_ends[static_cast<std::size_t>(link)]->write_register(
                static_cast<uint16_t>(kFirst + offset), 0xfe000000u | static_cast<uint32_t>(link) << 16 | offset);

    if (!start_card(bench)) return;
    bench.eth_wait_quarantine();

    // Set the monitor, and let its setting take effect at the next orbit mark
    auto shared = std::make_shared<Monitor>();
    Monitor& monitor = *shared;
    start_monitor(bench, shared, 0);
    bench.run_traffic(2 * bench.orbit_time());
    std::array<uint64_t, kLinks> sent_before{};
    for (int link = 0; link < kLinks; ++link)
        sent_before[static_cast<std::size_t>(link)] =
            bench.front_ends[static_cast<std::size_t>(link)]->counters().buffers_sent;

    auto reads = std::make_shared<FloodReads>();
    HostEndpoint& reader = bench.endpoint(1);
    HostEndpoint& counter = bench.endpoint(2);
    take_counters(bench, *reads, flooded, bench.exchange(counter, counter_reads()));
    for (int link = 0; link < kLinks; ++link) {
        uint32_t errors = reads->link_errors[static_cast<std::size_t>(link)];
        if (errors != 0)
            flood_failure(bench, *reads, bench.now(), "link errors",
                          "LINK_ERROR_COUNT of link " + std::to_string(link) + " reads " + std::to_string(errors) +
                              " before the flood");
    }
    std::printf("  monitor set, RECORD_LOST_COUNT %u; reads of %s every %.0f us after each answer, bound %.2f us\n",
                *reads->lost_baseline, link_list(polled).c_str(), gap * 1e-6, bound * 1e-6);

    // Read the front-ends one datagram at a time; the counters are read in the gap after each answer
    repeat_every(bench, 0.1 * kMicrosecond, reads->polling,
                 [&bench, &reader, &counter, reads, polled, flooded, gap, bound] {
        if (reads->pending) {
            const DatagramResult* result = reader.result(*reads->pending);
            if (!result->done) return;
            judge_reads(bench, *reads, result, bound);
            reads->pending.reset();
            reads->next_send = result->answered + gap;
            if (!reads->counting) reads->counting = counter.send(counter_reads());
        }
        if (reads->counting) {
            const DatagramResult* result = counter.result(*reads->counting);
            if (result->done) {
                take_counters(bench, *reads, flooded, result);
                reads->counting.reset();
            }
        }
        if (!reads->sending || reads->pending || bench.now() < reads->next_send) return;

        // A new value before every read, in a register of its own, so that a late reply shows in the data
        std::vector<Request> requests;
        uint16_t address = static_cast<uint16_t>(kFirst + reads->sent % kRegisters);
        for (int link = 0; link < kLinks; ++link) {
            if (!(polled >> link & 1)) continue;
            uint32_t value = 0xfe000000u | static_cast<uint32_t>(link) << 16 | (reads->sent & 0xffffu);
            bench.front_ends[static_cast<std::size_t>(link)]->write_register(address, value);
            reads->expected[link] = value;
            requests.push_back(protocol::fe_read(link, address));
        }
        ++reads->sent;
        reads->pending = reader.send(requests);
    });

    // Reads on quiet links first, for the round trip without a flood
    bench.run_traffic(quiet);
    std::printf("  %u read datagrams before the flood, worst round trip %.2f us\n", reads->answered,
                reads->quiet_worst * 1e-6);

    // Fill every free slot of the flooded return channels with BUFFER messages
    bool early = false;
    for (int link = 0; link < kLinks; ++link)
        early |= bench.front_ends[static_cast<std::size_t>(link)]->counters().buffers_sent !=
                 sent_before[static_cast<std::size_t>(link)];
    bench.expect(!early, "a front-end sent a BUFFER before the flood, so the records cannot be counted exactly");
    reads->flood_start = bench.now();
    for (int link = 0; link < kLinks; ++link)
        if (flooded >> link & 1) bench.front_ends[static_cast<std::size_t>(link)]->set_buffer_flood(true);
    std::printf("  flood of BUFFER messages on %s from %.3f us for %.0f us\n", link_list(flooded).c_str(),
                bench.now() * 1e-6, span * 1e-6);

    // Watch the record buffers of the flooded links as the flood runs
    uint16_t reported_drops = 0;
    auto watch_records = [&](const std::string& when) {
        uint32_t level = 0, drops = 0;
        for (int link = 0; link < kLinks; ++link) {
            if (!(flooded >> link & 1)) continue;
            std::string name = "LINK" + std::to_string(link);
            uint32_t value = 0;
            bool read_level = bench.read_register(name + "_QUEUE_LEVEL", value);
            level = std::max(level, value);
            bool read_drops = bench.read_register(name + "_RECORD_DROP_COUNT", value);
            bench.expect(read_level && read_drops, name + "_QUEUE_LEVEL and _RECORD_DROP_COUNT read " + when);
            drops += value;
            if (value == 0 || reported_drops >> link & 1) continue;
            reported_drops = static_cast<uint16_t>(reported_drops | 1u << link);
            flood_failure(bench, *reads, bench.now(), "records dropped",
                          "RECORD_DROP_COUNT of flooded link " + std::to_string(link) + " reads " +
                              std::to_string(value) + " (" + when +
                              "): nothing is dropped for lack of room (register protocol, Return-record rate)");
        }
        uint64_t buffers = 0;
        uint32_t errors = 0;
        for (int link = 0; link < kLinks; ++link) {
            buffers += bench.front_ends[static_cast<std::size_t>(link)]->counters().buffers_sent -
                       sent_before[static_cast<std::size_t>(link)];
            if (flooded >> link & 1) errors += reads->link_errors[static_cast<std::size_t>(link)];
        }
        std::printf("  %s: %u read datagrams, worst round trip %.2f us, %u beyond the bound; reads", when.c_str(),
                    reads->answered, reads->worst * 1e-6, reads->late);
        for (const auto& [outcome, count] : reads->outcomes) std::printf(" %s %d", outcome.c_str(), count);
        std::printf("; %llu BUFFERs sent, record buffer level up to %u, RECORD_DROP_COUNT %u, LINK_ERROR_COUNT %u, "
                    "RECORD_LOST_COUNT +%u\n",
                    static_cast<unsigned long long>(buffers), level, drops, errors, reads->lost);
        std::fflush(stdout);
    };
    constexpr double kStep = 50 * kMicrosecond;
    while (bench.now() < reads->flood_start + span && !bench.timed_out()) {
        bench.run_traffic(std::min(kStep, reads->flood_start + span - bench.now()));
        char when[64];
        std::snprintf(when, sizeof when, "%.0f us into the flood", (bench.now() - reads->flood_start) * 1e-6);
        watch_records(when);
    }

    // Stop the flood and the reads, and let the record buffers drain: 4 orbits, and the time to
    // hand over a full record buffer of 512 records at one every 16 tx_clk cycles (68.1 us)
    for (int link = 0; link < kLinks; ++link) bench.front_ends[static_cast<std::size_t>(link)]->set_buffer_flood(false);
    reads->sending = false;
    double stopped = bench.now();
    double limit = stopped + 200 * kMicrosecond;
    while ((reads->pending || reads->counting) && bench.now() < limit && !bench.timed_out())
        bench.run_traffic(kMicrosecond);
    bench.expect(!reads->pending && !reads->counting, "the last read datagram was not answered within 200 us");
    reads->polling = false;
    double drained = stopped + 4 * bench.orbit_time() + 68.1 * kMicrosecond;
    if (bench.now() < drained) bench.run_traffic(drained - bench.now());
    take_counters(bench, *reads, flooded, bench.exchange(counter, counter_reads()));
    watch_records("after the drain");
    stop_monitor(bench, monitor);

    // Every link's record buffer dropped nothing
    for (int link = 0; link < kLinks; ++link) {
        uint32_t drops = 0;
        bool done = bench.read_register("LINK" + std::to_string(link) + "_RECORD_DROP_COUNT", drops);
        bench.expect(done, "RECORD_DROP_COUNT of link " + std::to_string(link) + " read");
        if (done && drops != 0 && !(reported_drops >> link & 1))
            flood_failure(bench, *reads, bench.now(), "records dropped",
                          "RECORD_DROP_COUNT of link " + std::to_string(link) + " reads " + std::to_string(drops));
    }
    if (monitor.dropped != 0)
        flood_failure(bench, *reads, bench.now(), "records lost",
                      std::to_string(monitor.dropped) + " records counted as not summarized in the record datagrams");

    // Every BUFFER sent is counted in a summary. The flood starts two orbits after the monitor
    // setting and ends, drained, before it is cleared, so the comparison is exact.
    std::string counts;
    uint64_t summarized_total = 0, sent_total = 0;
    for (int link = 0; link < kLinks; ++link) {
        uint64_t sent = bench.front_ends[static_cast<std::size_t>(link)]->counters().buffers_sent -
                        sent_before[static_cast<std::size_t>(link)];
        uint64_t summarized = monitor.buffer_counts[link];
        sent_total += sent;
        summarized_total += summarized;
        if (flooded >> link & 1)
            counts += " " + std::to_string(link) + ":" + std::to_string(summarized) + "/" + std::to_string(sent);
        if (summarized == sent) continue;
        flood_failure(bench, *reads, bench.now(), "records summarized",
                      "link " + std::to_string(link) + ": " + std::to_string(summarized) +
                          " BUFFER records in the record datagrams, but its front-end sent " + std::to_string(sent) +
                          " BUFFER messages: nothing is dropped for lack of room, only detail (register protocol, "
                          "Return-record rate)");
    }
    std::printf("  %zu record datagrams; BUFFER records summarized/sent per flooded link:%s; %llu of %llu in all\n",
                monitor.records.size(), counts.c_str(), static_cast<unsigned long long>(summarized_total),
                static_cast<unsigned long long>(sent_total));
    bench.expect(sent_total > 0, "no BUFFER message was sent");
    bench.expect(reads->answered > 2 && reads->worst > 0, "no read was answered during the flood");

    std::vector<std::pair<double, std::string>> firsts;
    for (const auto& [check, when] : reads->first_failure) firsts.emplace_back(when, check);
    std::sort(firsts.begin(), firsts.end());
    std::printf("  first failures:");
    if (firsts.empty()) std::printf(" none");
    for (const auto& [when, check] : firsts)
        std::printf(" %s at %.3f us (%.1f us into the flood);", check.c_str(), when * 1e-6,
                    (when - reads->flood_start) * 1e-6);
    std::printf("\n");
    check_delivery(bench);
}

}  // namespace tb
