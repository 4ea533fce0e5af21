// ============================================================================
// tests_quantities.cpp  Lane quantity commits against snapshot and compares
// ============================================================================

#include <algorithm>
#include <cstdio>

#include "capture_host.h"
#include "directed_image.h"
#include "lane_run.h"
#include "tests.h"

namespace {

namespace reg = capture_register;

constexpr int CALIBRATION_LANE = 5;
constexpr int LATE_LANE = 0;
constexpr int REFERENCE_LANE = 1;
constexpr uint32_t MONITORS = 0x40000000;

// model windows of lane 0 whose step takes the gate edges and publishes in phase 83
constexpr int FIRST_TARGET = GATE_DELAY_WINDOWS + 16;
constexpr int SECOND_TARGET = FIRST_TARGET + 10;
constexpr int RUN_WINDOWS = SECOND_TARGET + 8;
constexpr int RISE_SAMPLE = 39;
constexpr int FALL_SAMPLE = 113;
constexpr uint32_t CYCLES_FIELD = 9;

// capture channels: window and step record of lane 0, window of lane 1
constexpr int LATE_WINDOW_CHANNEL = 0;
constexpr int LATE_RECORD_CHANNEL = 1;
constexpr int REFERENCE_WINDOW_CHANNEL = 2;

uint64_t sample_start(int64_t sample) { return static_cast<uint64_t>(((sample - 1) * 20000) / 3 + 1); }

std::string text_of(const std::optional<uint32_t>& value) { return value ? hex(*value) : "no reply"; }

// step record word (quantity 33) of a model step, bits 15:0
uint16_t record_word(const grassbird::StepResult& step) {
    uint32_t word = static_cast<uint32_t>(std::min(step.events, 3)) |
                    static_cast<uint32_t>(std::min(step.retries, 3)) << 2 |
                    (step.cut == grassbird::kCutByFourth ? 1u << 4 : 0u) |
                    (step.cut == grassbird::kCutByRetry ? 1u << 5 : 0u) |
                    (step.cut == grassbird::kCutByCycles ? 1u << 6 : 0u) | (step.invalid ? 1u << 7 : 0u) |
                    (step.shoot_through ? 1u << 8 : 0u) |
                    static_cast<uint32_t>(std::min(step.cycles, 127)) << CYCLES_FIELD;
    return static_cast<uint16_t>(word);
}

std::vector<Channel> channel_table() {
    std::vector<Channel> channels(CHANNELS, Channel{6, 0, false, 0});
    channels[LATE_WINDOW_CHANNEL] = {LATE_LANE, 34, true, 0};
    channels[LATE_RECORD_CHANNEL] = {LATE_LANE, 33, true, 0};
    channels[REFERENCE_WINDOW_CHANNEL] = {REFERENCE_LANE, 34, true, 0};
    return channels;
}

// The first image, by falling CYCLE_BUDGET and rising n, m and quad count,
// whose target steps take a gate edge and end in cycle 80 - offset
std::vector<ImageWrite> find_late_image(const std::vector<GateChange>& changes, int offset, std::string& found) {
    std::string tried;
    for (int budget = 80; budget >= 60; --budget)
        for (int states = 1; states <= 4; ++states)
            for (int sources = 1; sources <= 4; ++sources)
                for (int quads = 0; quads <= 3; ++quads) {
                    SwitchImage settings;
                    settings.cycle_budget = budget;
                    settings.states = states;
                    settings.sources = sources;
                    settings.monitor_quads = quads;
                    auto image = make_switch_image(LATE_LANE, settings);
                    ExpectedLane copy;
                    for (auto& write : image) copy.mirror(write.address, write.data);
                    copy.lane.write(lane_register::CONTROL, lane_register::RUN);
                    copy.run_case(changes, RUN_WINDOWS, std::vector<int>(RUN_WINDOWS, offset));
                    if (copy.steps.size() != static_cast<size_t>(RUN_WINDOWS)) continue;
                    bool fits = true;
                    for (int window : {FIRST_TARGET, SECOND_TARGET}) {
                        const auto& step = copy.steps[static_cast<size_t>(window)];
                        fits = fits && step.events >= 1 && step.cycles + offset == 80;
                    }
                    const auto& first = copy.steps[static_cast<size_t>(FIRST_TARGET)];
                    if (budget == 80)
                        tried += " n" + std::to_string(states) + "m" + std::to_string(sources) + "q" +
                                 std::to_string(quads) + ":" + std::to_string(first.events) + "/" +
                                 std::to_string(first.cycles);
                    if (!fits) continue;
                    found = "start offset " + std::to_string(offset) + ", CYCLE_BUDGET " + std::to_string(budget) +
                            ", n = " + std::to_string(states) + ", m = " + std::to_string(sources) +
                            ", MONITOR_QUADS " + std::to_string(quads) + ", record " + hex(record_word(first), 4);
                    return image;
                }
    found = "start offset " + std::to_string(offset) + ", events/cycles at CYCLE_BUDGET 80:" + tried;
    return {};
}

bool open_quantities_bench(Bench& bench) {
    if (!bench.power_up()) return false;
    Transaction session = bench.host->open_session();
    if (!bench.results.check(session.answered && session.status == status::OK, "open_session",
                             session.answered ? status::name(session.status) : "no reply"))
        return false;
    if (!bench.calibrate(CALIBRATION_LANE)) return false;
    measure_load_delay(bench, CALIBRATION_LANE);
    return true;
}

}  // namespace

// ----------------------------------------------------------------------------
// A step published in solve phase 83 is captured and judged in its own window
// ----------------------------------------------------------------------------
void test_quantities(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!open_quantities_bench(bench)) return;
    CaptureHost capture(bench);

    // lane 1 runs without gate edges and commits early in every window
    LaneRun reference;
    reference.name = "quantities.reference_lane";
    reference.lane = REFERENCE_LANE;
    reference.image = make_switch_image(REFERENCE_LANE, SwitchImage());
    reference.changes = {{0, 0x00}};
    if (!load_lane(bench, reference) || !start_lane(bench, reference)) return;
    bench.kernel->run_for(3 * US);
    const auto& starts = bench.probes[REFERENCE_LANE].starts;
    if (!results.check(!starts.empty(), "quantities.reference_lane.start_offset",
                       starts.empty() ? "no step start seen" : ""))
        return;
    const int offset = start_offset(starts.back().phase, starts.back().aligned);

    // Lane 0 gets the switch image at which a step with the two gate edges
    // publishes in phase 83 when it starts at the offset of lane 1. Its n, m,
    // monitor quads (rows zero) and CYCLE_BUDGET are found on the model.
    LaneRun late;
    late.name = "quantities.late_lane";
    late.lane = LATE_LANE;
    late.changes = {{0, 0x00}};
    for (int window : {FIRST_TARGET, SECOND_TARGET}) {
        late.changes.push_back({sample_start(static_cast<int64_t>(window) * 150 + RISE_SAMPLE), 0x01});
        late.changes.push_back({sample_start(static_cast<int64_t>(window) * 150 + FALL_SAMPLE), 0x00});
    }
    std::string found;
    late.image = find_late_image(late.changes, offset, found);
    if (!results.check(!late.image.empty(), "quantities.model_step_to_phase_83", found)) return;
    if (!load_lane(bench, late)) return;

    // continuous record from before lane 0 runs, triggered by lane 0's
    // compare 0 on a step record of 80 - offset cycles or more
    if (!capture.wait_status([](uint32_t s) { return (s & reg::SDRAM_READY) != 0; }, 300 * US)) {
        results.check(false, "quantities.sdram_ready", "SDRAM not ready after 300 us");
        return;
    }
    const uint32_t compare = MONITORS + 0x40 * LATE_LANE;
    bool configured = capture.load_channels(channel_table());
    configured &= capture.write(compare + 0x8, 0);
    configured &= capture.write(compare + 0x4, static_cast<uint32_t>(80 - offset) << CYCLES_FIELD);
    configured &= capture.write(compare + 0x0, 33u | 1u << 8);
    configured &= capture.write(reg::MODE, 1);
    configured &= capture.write(reg::PRE_TRIGGER, 4);
    configured &= capture.write(reg::TRIGGER_SOURCE, 2u << 8 | 4u * LATE_LANE);
    configured &= capture.write(reg::CONTROL, reg::ARM);
    if (!results.check(configured, "quantities.capture_configured")) return;
    if (!start_lane(bench, late)) return;
    run_windows(bench, late, RUN_WINDOWS);

    capture.write(reg::CONTROL, reg::STOP);
    uint32_t last = 0;
    bool stopped = capture.wait_status([](uint32_t s) { return (s & 3) == reg::STOPPED && !(s & reg::CHUNK_WAITS); },
                                       20 * US, &last);
    auto count = capture.write_count();
    auto position = capture.read(reg::TRIGGER_POSITION);
    auto trigger_window = capture.read(reg::TRIGGER_WINDOW);
    auto stale = capture.read(reg::STALE_STEPS);
    CapturedBlock block;
    if (stopped && count && *count >= 4 && *count <= 4096)
        block = capture.read_block("quantities.record", 0, static_cast<uint32_t>(*count / 4 * 4), *count);
    results.check(stopped && block.rejected.empty() && !block.reply.data.empty(), "quantities.record_read",
                  "STATUS " + hex(last) + ", WRITE_COUNT " +
                  (count ? std::to_string(*count) : std::string("no reply")) +
                  (block.rejected.empty() ? "" : ", " + block.rejected));

    for (auto* run : {&late, &reference}) finish_lane(bench, *run, run->name);
    const ExpectedLane& model = *bench.expected[LATE_LANE];
    const int64_t first_target = late.first_window + FIRST_TARGET;
    const bool plant = planted(options, "quantities");

    // output_valid in phase 4 + s + cycles, which is 84 for both target steps
    {
        std::string detail;
        for (int window : {FIRST_TARGET, SECOND_TARGET}) {
            if (static_cast<size_t>(window) >= model.steps.size()) {
                detail = "model window " + std::to_string(window) + " not run";
                break;
            }
            const auto& step = model.steps[static_cast<size_t>(window)];
            if (detail.empty() && step.start_offset + step.cycles != 80)
                detail = "model window " + std::to_string(window) + ": start offset " +
                         std::to_string(step.start_offset) + ", " + std::to_string(step.cycles) + " cycles";
        }
        results.check(detail.empty(), "quantities.targets_published_in_phase_83", detail);
    }

    // the compare hit of the first target step takes the trigger in that step
    const uint32_t expected_window = static_cast<uint32_t>((first_target + plant) & 0xFFFF);
    results.check(trigger_window && position && *trigger_window == expected_window,
                  "quantities.compare_hit_in_own_window",
                  "TRIGGER_WINDOW " + text_of(trigger_window) + ", TRIGGER_POSITION " + text_of(position) +
                  ", lane 0 publishes in phase 83 in window " + hex(expected_window, 4));

    // every step that both lanes run holds lane 0's step of lane 1's window
    std::string detail;
    int steps = 0, targets = 0;
    size_t record_steps = block.reply.data.size() / 64;
    for (size_t s = 0; s < record_steps; ++s) {
        int64_t window = bench.unwrap_window(block_word(block, s, REFERENCE_WINDOW_CHANNEL), block.received);
        int64_t k = window - late.first_window;
        if (k < 1 || k >= static_cast<int64_t>(model.steps.size())) continue;
        uint16_t want_record = record_word(model.steps[static_cast<size_t>(k)]);
        if (plant && k == FIRST_TARGET) want_record ^= 1;
        uint16_t got_window = block_word(block, s, LATE_WINDOW_CHANNEL);
        uint16_t got_record = block_word(block, s, LATE_RECORD_CHANNEL);
        ++steps;
        targets += k == FIRST_TARGET || k == SECOND_TARGET;
        if (detail.empty() && (got_window != static_cast<uint16_t>(window) || got_record != want_record))
            detail = "record step " + std::to_string(s) + " (lane 1 window " +
                     hex(static_cast<uint64_t>(window & 0xFFFF), 4) + ", model window " + std::to_string(k) +
                     "): lane 0 window " + hex(got_window, 4) + " record " + hex(got_record, 4) + ", expected window " +
                     hex(static_cast<uint64_t>(window & 0xFFFF), 4) + " record " + hex(want_record, 4);
    }
    char text[96];
    std::snprintf(text, sizeof text, "%d record steps, %d of them published in phase 83", steps, targets);
    results.check(detail.empty() && targets == 2, "quantities.captured_in_own_window",
                  detail.empty() ? text : detail);
    results.check(stale && *stale == (plant ? 1u : 0u), "quantities.no_stale_steps", "STALE_STEPS " + text_of(stale));
    bridge_clean(bench, "quantities");
}
