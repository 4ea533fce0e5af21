// ============================================================================
// test_network.h  Hand-built lane images for tests
// ============================================================================

#pragma once

#include <map>

#include "grassbird_model.h"

namespace grassbird {

// Rows are given in scaled units with w = n + 2m columns, du columns before their 2^-8 scaling.
// An empty row is absent.
struct TestSet {
    std::array<std::vector<double>, kMaxStates> state;
    std::array<std::vector<double>, kMaxStates> curvature;
    std::array<std::vector<double>, kSwitches> monitor;
    std::array<std::vector<double>, kSwitches> monitor_change;
    std::array<std::vector<double>, kOutputs> output;
    std::array<std::vector<double>, kOutputs> output_change;
};

struct TestNetwork {
    int states = 1;
    int sources = 1;
    int batches = 1;
    int retry_limit = 3;
    int cycle_budget = 80;
    uint32_t band = 0;
    uint16_t switch_init = 0;
    std::array<int, kSwitches> kind{};
    std::array<int, kGates> gate{-1, -1, -1, -1, -1, -1, -1, -1};
    std::array<uint32_t, kSwitches> hint{};
    std::array<double, kMaxStates> state{};
    std::array<SourceRegisters, kSources> source{};
    std::vector<TestSet> sets;
    std::map<uint16_t, int> table;

    int width() const { return states + 2 * sources; }
    std::vector<ImageWrite> image() const;
};

int64_t fixed36(double fraction);
uint32_t make_hint(uint16_t turn_off, uint16_t turn_on, int own_diode);
int row_shift(const std::vector<double>& row, bool fresh);
std::vector<int32_t> row_coefficients(const std::vector<double>& row, int shift);
void fresh_coefficients(const std::vector<double>& row, int shift, std::vector<int32_t>& main,
                        std::vector<int32_t>& extension);
void write_image_file(const std::string& path, const std::vector<ImageWrite>& image);

}  // namespace grassbird

namespace grassbird {

// ----------------------------------------------------------------------------
// Ramp network for directed step tests
// ----------------------------------------------------------------------------
// One state ramps at u0 per step past the thresholds of diodes 0 to 2.
// Transistors 3 and 4 are driven by gates 0 and 1, and both on is not listed.
struct RampOptions {
    bool retry_on_first = true;
    bool oscillate = false;
    int retry_limit = 3;
    int cycle_budget = 255;
    uint32_t band = 64;
};

TestNetwork ramp_network(const RampOptions& options = RampOptions());

}  // namespace grassbird

namespace grassbird {

// ----------------------------------------------------------------------------
// Swing network for runner and long testbench runs
// ----------------------------------------------------------------------------
// A sine source swings one state across the thresholds of diodes 0 to 2 in both directions,
// while gates 0 and 1 drive transistors 3 and 4 with dead time.
TestNetwork swing_network(int period_windows = 40);
void write_swing_case(const std::string& directory, int windows, int period_windows = 40);

}  // namespace grassbird
