#pragma once

#include "scenario.h"
#include "testbench.h"

// cases written as host, bridge and cable events against the register link
bool is_link_case(const Scenario& scenario);
void run_link_case(const Scenario& scenario, Testbench& bench);
