// Scenario table
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

class Testbench;

struct Scenario {
    const char* name;
    void (*run)(Testbench& bench);
};

const std::vector<Scenario>& scenarios();

// Power on, set the short orbit and wait for the card to serve triggers
bool start_card(Testbench& bench);
// Codes were delivered, judged and checked in the run
void check_delivery(Testbench& bench);
// Soft reset of one domain in traffic, and a clock loss with holdover; false when the card does not get ready again
bool reset_domain(Testbench& bench, const std::string& domain);
bool lose_clock(Testbench& bench, int number, int position, uint32_t expected_holdovers);

// Ethernet scenarios
void ethernet(Testbench& bench);
void eth_quick(Testbench& bench);
void eth_resets(Testbench& bench);
void protocol_cases(Testbench& bench);
void saturation(Testbench& bench);
void flood(Testbench& bench);
void eth_stall(Testbench& bench);
void access_in_resets(Testbench& bench);
void link_start(Testbench& bench);
void return_flood(Testbench& bench);
const Scenario* find_scenario(const std::string& name);
void report_totals(const Testbench& bench);

}  // namespace tb
