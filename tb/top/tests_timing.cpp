// ============================================================================
// tests_timing.cpp  Window token drifting through a mem clock edge
// ============================================================================

#include <algorithm>
#include <cstdio>

#include "directed_image.h"
#include "lane_run.h"
#include "tests.h"

namespace {

constexpr int DRIFT_LANE = 2;
constexpr int CALIBRATION_LANE = 5;

// PLL B moves 0.2 ns later every step up to two and a half mem periods and
// back. The alternating 0.15 ns on top makes the token meet each mem edge on
// several steps in a row, as a synchronizer near an edge does.
constexpr int     DRIFT_STEPS     = 125;
constexpr int64_t DRIFT_STEP_PS   = 200;
constexpr int64_t JITTER_PS       = 150;
constexpr int64_t MEM_PERIOD_PS   = 10000;
constexpr int     TOGGLE_INTERVAL = 4;   // windows between gate edges
constexpr int     DRIFT_WINDOW    = 16;  // case window in which the drift starts

const uint32_t TIMING_BASE = address::source(0, 0x800);
const uint32_t DAC_BASE    = address::dac(0x400);

struct StepCounterState {
    bool     answered = false;
    uint32_t status = 0;
    uint32_t mismatches = 0;
    uint32_t realignments = 0;
};

// status, STEP_MISMATCH and REALIGNMENTS of the timing or DAC region
StepCounterState read_state(Bench& bench, uint32_t base) {
    StepCounterState state;
    Transaction status = bench.read(base);
    Transaction mismatches = bench.read(base + 0x8);
    Transaction realignments = bench.read(base + 0xC);
    state.answered = status.answered && mismatches.answered && realignments.answered &&
                     status.status == status::OK && mismatches.status == status::OK &&
                     realignments.status == status::OK;
    state.status = status.data;
    state.mismatches = mismatches.data;
    state.realignments = realignments.data;
    return state;
}

std::string describe(const char* region, const StepCounterState& state) {
    char text[160];
    std::snprintf(text, sizeof text, "%s status %s, STEP_MISMATCH %u, REALIGNMENTS %u", region,
                  hex(state.status, 2).c_str(), state.mismatches, state.realignments);
    return text;
}

int64_t drift_at(int step) {
    int64_t ramp = step <= DRIFT_STEPS ? step : 2 * DRIFT_STEPS - step;
    return ramp * DRIFT_STEP_PS + (step % 2 ? JITTER_PS : -JITTER_PS);
}

struct GateEdge {
    int64_t  sample;   // case sample that first sees it
    uint16_t word;
};

}  // namespace

void test_phase_drift(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!bench.power_up()) return;
    bench.host->open_session();
    if (!bench.calibrate(CALIBRATION_LANE)) return;
    measure_load_delay(bench, CALIBRATION_LANE);

    // gate 0 of the lane toggles in sample 0 of every fourth window of the
    // drift, so the model checks every step and the latency is measured
    LaneRun run;
    run.name = "phase_drift.switch_lane";
    run.lane = DRIFT_LANE;
    run.image = make_switch_image(DRIFT_LANE, SwitchImage());
    run.changes = {{0, 0x00}};
    std::vector<GateEdge> edges;
    uint8_t vector = 0x00;
    for (int window = DRIFT_WINDOW + 2; window < DRIFT_WINDOW + 2 * DRIFT_STEPS - 2; window += TOGGLE_INTERVAL) {
        vector ^= 0x01;
        int64_t sample = static_cast<int64_t>(window) * 150;
        run.changes.push_back({static_cast<uint64_t>(((sample - 1) * 20000) / 3 + 1), vector});
        edges.push_back({sample, static_cast<uint16_t>((vector & 1) ? 0xFFFF : 0x8000)});
    }
    if (!load_lane(bench, run) || !start_lane(bench, run)) return;
    bench.kernel->run_for(8 * US);

    bench.write(TIMING_BASE + 0x4, 0x3);
    bench.write(DAC_BASE + 0x4, 0x3);
    bench.kernel->run_for(2 * US);
    StepCounterState timing_before = read_state(bench, TIMING_BASE);
    StepCounterState dac_before = read_state(bench, DAC_BASE);

    // ------------------------------------------------------------------------
    // Drift of PLL B, with gate edges in sample 0
    // ------------------------------------------------------------------------
    uint64_t start = bench.time_base.sample_time((run.first_window + DRIFT_WINDOW) * 150);
    bool skew_found = bench.pll_skew("pll_b", 0);
    if (!results.check(skew_found, "phase_drift.pll_skew", skew_found ? "" : "no skew control on pll_b"))
        return;
    for (int step = 0; step <= 2 * DRIFT_STEPS; ++step)
        bench.kernel->at(start + static_cast<uint64_t>(step) * US,
                         [&bench, step] { bench.pll_skew("pll_b", drift_at(step)); });
    uint64_t end = start + static_cast<uint64_t>(2 * DRIFT_STEPS + 1) * US;

    bench.kernel->run_until([&] { return bench.kernel->now() >= start; }, 20 * US);
    size_t first_load = bench.dac->loads.size();
    bench.kernel->run_for(end - bench.kernel->now() + 4 * US);

    // ------------------------------------------------------------------------
    // Load pulses: one per step, moved by at most one mem cycle
    // ------------------------------------------------------------------------
    // A load interval within half a mem cycle of 1 us is a step without a
    // re-centring; the drift and jitter move it by at most 0.5 ns.
    int recentred = 0;
    int64_t worst_gap = 0;
    std::string gap_detail;
    for (size_t k = first_load + 1; k < bench.dac->loads.size(); ++k) {
        int64_t gap = static_cast<int64_t>(bench.dac->loads[k].time - bench.dac->loads[k - 1].time) -
                      static_cast<int64_t>(US);
        int64_t size = gap < 0 ? -gap : gap;
        worst_gap = std::max(worst_gap, size);
        if (size > MEM_PERIOD_PS / 2) ++recentred;
        if (size > MEM_PERIOD_PS + 2 * JITTER_PS + DRIFT_STEP_PS && gap_detail.empty())
            gap_detail = "load interval " + std::to_string(gap / 1000.0 + 1000.0) + " ns at " +
                         std::to_string(bench.dac->loads[k].time / 1e6) + " us";
    }
    size_t loads = bench.dac->loads.size() - first_load;
    size_t expected_loads = (bench.kernel->now() - start) / US;
    char text[200];
    std::snprintf(text, sizeof text, "%zu load pulses in %zu us, %d intervals moved by one mem cycle, "
                  "largest change %.2f ns", loads, expected_loads, recentred, worst_gap / 1000.0);
    results.check(gap_detail.empty() && loads + 1 >= expected_loads && loads <= expected_loads + 1,
                  "phase_drift.load_every_step", gap_detail.empty() ? text : gap_detail);
    results.check(recentred >= 2, "phase_drift.token_met_mem_edges",
                  std::string(text) + (recentred >= 2 ? "" : ", the drift never moved the token across a mem edge"));

    // ------------------------------------------------------------------------
    // Gate edge to load pulse
    // ------------------------------------------------------------------------
    double worst = 0, best = 1e9;
    std::string latency_detail;
    for (auto& edge : edges) {
        uint64_t earliest = bench.time_base.sample_time(run.first_window * 150 + edge.sample - 1) + 1;
        const LoadPulse* shown = nullptr;
        for (size_t k = first_load; k < bench.dac->loads.size(); ++k)
            if (bench.dac->loads[k].time > earliest && bench.dac->loads[k].words[4 * DRIFT_LANE] == edge.word) {
                shown = &bench.dac->loads[k];
                break;
            }
        if (!shown) {
            latency_detail = "edge in case sample " + std::to_string(edge.sample) + " never reached the DAC";
            break;
        }
        double latency = (static_cast<double>(shown->time) - static_cast<double>(earliest)) / 1e3;
        worst = std::max(worst, latency);
        best = std::min(best, latency);
    }
    double limit = planted(options, "latency") ? 1000.0 : LATENCY_SIMULATED_NS;
    std::snprintf(text, sizeof text, "%zu edges in sample 0 to load pulse %.1f to %.1f ns, limit %.1f ns",
                  edges.size(), edges.empty() ? 0.0 : best, worst, limit);
    results.check(latency_detail.empty() && !edges.empty() && worst <= limit, "phase_drift.latency",
                  latency_detail.empty() ? text : latency_detail);

    // ------------------------------------------------------------------------
    // No lock report
    // ------------------------------------------------------------------------
    StepCounterState timing_after = read_state(bench, TIMING_BASE);
    StepCounterState dac_after = read_state(bench, DAC_BASE);
    bool timing_quiet = timing_after.answered && (timing_after.status & 0xD) == 0x1 &&
                        timing_after.mismatches == 0 && timing_after.realignments == timing_before.realignments;
    bool dac_quiet = dac_after.answered && (dac_after.status & 0xD) == 0x1 && dac_after.mismatches == 0 &&
                     dac_after.realignments == dac_before.realignments;
    results.check(timing_quiet, "phase_drift.timing_no_report",
                  describe("before", timing_before) + "; after " + describe("TIMING", timing_after));
    results.check(dac_quiet, "phase_drift.dac_no_report",
                  describe("before", dac_before) + "; after " + describe("DAC", dac_after));
    finish_lane(bench, run, "phase_drift");
    bridge_clean(bench, "phase_drift");

    // ------------------------------------------------------------------------
    // A jump of two and a half mem cycles is a mismatch
    // ------------------------------------------------------------------------
    bench.pll_skew("pll_b", 5 * MEM_PERIOD_PS / 2);
    bench.kernel->run_for(5 * US);
    StepCounterState dac_jump = read_state(bench, DAC_BASE);
    results.check(dac_jump.answered && (dac_jump.status & 0x4) && dac_jump.mismatches >= 1,
                  "phase_drift.jump_reported", describe("DAC", dac_jump));
}
