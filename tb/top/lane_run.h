// ============================================================================
// lane_run.h  Running a case on a lane and checking it against the model
// ============================================================================

#pragma once

#include <string>
#include <vector>

#include "bench.h"

// gate waveforms of a case start this many windows after window 0, so no
// edge can fall before RUN has taken effect
constexpr int GATE_DELAY_WINDOWS = 2;

struct LaneRun {
    std::string name;
    int lane = 0;
    std::vector<ImageWrite> image;
    std::vector<GateChange> changes;   // already delayed, first entry at 0
    std::vector<grassbird::Leg> legs;
    int64_t first_window = -1;         // global window of model window 0
    uint64_t published_at = 0;
    int steps = 0;
    uint32_t output_late_before = 0;   // OUTPUT_LATE of the lane before RUN
};

// image, legs and gates of build/cases/<name>, or an error message
bool read_case(const Options& options, const std::string& name, int lane, LaneRun& run, std::string& error);
std::vector<GateChange> delay_changes(const std::vector<GateChange>& changes, int windows);

bool load_lane(Bench& bench, LaneRun& run);
// loads run over the network that `before` left on the same lane, halted and without a reset
bool reload_lane(Bench& bench, const LaneRun& before, LaneRun& run, const std::string& tag);
bool start_lane(Bench& bench, LaneRun& run);

// halts the lane, runs the model over the same windows and checks records,
// published outputs, DAC words, counters and status
struct LaneOutcome {
    bool read = false;
    std::array<uint32_t, grassbird::kCounterCount> counters{};
    uint32_t status = 0;
    uint32_t vector = 0;
};
LaneOutcome finish_lane(Bench& bench, LaneRun& run, const std::string& tag);

// runs the switch image on a spare lane and measures when the load pulse
// carrying a window comes, which fixes the window of every load pulse
bool measure_load_delay(Bench& bench, int lane);

// runs until the window that is `windows` after model window 0 has been loaded into the DACs
void run_windows(Bench& bench, const LaneRun& run, int windows);
