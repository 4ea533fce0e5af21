// ============================================================================
// tests_monitor.cpp  Scope triggers, interlock and flash access at the top
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <map>

#include "directed_image.h"
#include "lane_run.h"
#include "tests.h"

#include "verilated_syms.h"

namespace {

constexpr int CALIBRATION_LANE = 5;
constexpr int TRIGGER_LANE = 0;
constexpr int INTERLOCK_LANE = 1;
constexpr double SOLVE_PERIOD_PS = 1.0e6 / 90.0;

const uint32_t MONITORS = 0x40000000;
const uint32_t INTERLOCK = 0x50000000;
uint32_t compare_address(int lane, int compare, uint32_t offset) {
    return MONITORS + 0x40 * static_cast<uint32_t>(lane) + 0x10 * static_cast<uint32_t>(compare) + offset;
}
const uint32_t INTERLOCK_MASK = INTERLOCK + 0x00;
const uint32_t FAULTS = INTERLOCK + 0x08;
const uint32_t FAULT_CLEAR = INTERLOCK + 0x0C;
const uint32_t GATES_OFF = INTERLOCK + 0x10;
uint32_t trips(int lane) { return INTERLOCK + 0x20 + 4 * static_cast<uint32_t>(lane); }

std::string outcome(const Transaction& t) {
    if (!t.answered) return "no reply";
    return std::string(status::name(t.status)) + " " + hex(t.data);
}

uint64_t read_bits(const void* handle) {
    auto* variable = static_cast<const VerilatedVar*>(handle);
    switch (variable->vltype()) {
    case VLVT_UINT8:  return *static_cast<const uint8_t*>(variable->datap());
    case VLVT_UINT16: return *static_cast<const uint16_t*>(variable->datap());
    case VLVT_UINT32: return *static_cast<const uint32_t*>(variable->datap());
    default:          return *static_cast<const uint64_t*>(variable->datap());
    }
}

// ----------------------------------------------------------------------------
// Solve-edge probe of the monitor unit and the trigger pins
// ----------------------------------------------------------------------------
// Each sample holds the values of the cycle that an edge ends.
struct MonitorSample {
    uint64_t time;
    int phase;
    uint8_t pins;
    uint8_t gates_off;
};

class MonitorProbe {
public:
    bool attach(Bench& bench) {
        for (auto& entry : *bench.context->scopeNameMap()) {
            const VerilatedScope* scope = entry.second;
            if (!scope->varsp() || !scope->varFind("gates_off") || !scope->varFind("solve_phase")) continue;
            clock_ = scope->varFind("clk");
            phase_ = scope->varFind("solve_phase");
            gates_off_ = scope->varFind("gates_off");
            if (const VerilatedVar* parameter = scope->varFind("SNAPSHOT_PHASE"))
                snapshot_phase = static_cast<int>(read_bits(parameter));
        }
        if (!clock_ || !phase_ || !gates_off_ || snapshot_phase < 0) return false;
        Vgrassbird_top* top = bench.top.get();
        bench.kernel->watch([this, top, &bench] {
            bool clock = read_bits(clock_) & 1;
            if (clock && !clock_before_ && recording)
                samples.push_back({bench.kernel->now(), phase_before_, pins_before_, gates_before_});
            clock_before_ = clock;
            phase_before_ = static_cast<int>(read_bits(phase_));
            pins_before_ = top->trigger_out;
            gates_before_ = static_cast<uint8_t>(read_bits(gates_off_));
            return false;
        });
        return true;
    }

    int snapshot_phase = -1;
    bool recording = true;
    std::vector<MonitorSample> samples;

private:
    const void* clock_ = nullptr;
    const void* phase_ = nullptr;
    const void* gates_off_ = nullptr;
    bool clock_before_ = false;
    int phase_before_ = 0;
    uint8_t pins_before_ = 0;
    uint8_t gates_before_ = 0;
};

bool open_monitor_bench(Bench& bench) {
    if (!bench.power_up()) return false;
    Transaction session = bench.host->open_session();
    if (!bench.results.check(session.answered && session.status == status::OK, "open_session",
                             session.answered ? status::name(session.status) : "no reply"))
        return false;
    if (!bench.calibrate(CALIBRATION_LANE)) return false;
    measure_load_delay(bench, CALIBRATION_LANE);
    return true;
}

// Runs the lane model ahead with every start offset zero, only to place
// the thresholds inside the range the state covers.
std::vector<int64_t> preview_states(const LaneRun& run, int windows) {
    ExpectedLane preview;
    preview.legs = run.legs;
    for (auto& write : run.image) preview.mirror(write.address, write.data);
    uint32_t pairs = 0;
    for (size_t p = 0; p < run.legs.size() && p < 4; ++p)
        pairs |= (static_cast<uint32_t>(run.legs[p].first & 7) << (8 * p)) |
                 (static_cast<uint32_t>(run.legs[p].second & 7) << (8 * p + 4));
    preview.mirror(address::source(run.lane, 0x80), pairs);
    preview.mirror(address::lane(run.lane, lane_register::CONTROL),
                   lane_register::RUN | lane_register::FAULT_CLEAR | lane_register::COUNTER_CLEAR);
    preview.run_case(run.changes, windows);
    std::vector<int64_t> states;
    for (auto& step : preview.steps) states.push_back(step.state[0]);
    return states;
}

bool write_threshold(Bench& bench, int lane, int compare, int64_t threshold) {
    Transaction high = bench.host->write(compare_address(lane, compare, 0x8), static_cast<uint32_t>(threshold >> 32) & 0xF);
    Transaction low = bench.host->write(compare_address(lane, compare, 0x4), static_cast<uint32_t>(threshold));
    return high.answered && high.status == status::OK && low.answered && low.status == status::OK;
}

bool write_ok(Bench& bench, uint32_t address, uint32_t data) {
    Transaction t = bench.host->write(address, data);
    return t.answered && t.status == status::OK;
}

// the model's gate waveform with the gates off from sample 0 of model window
// `first` to the end of model window `last`
std::vector<GateChange> gates_forced_off(const std::vector<GateChange>& changes, int64_t first, int64_t last) {
    const int64_t from = first * 150, to = (last + 1) * 150;
    const uint64_t off_time = static_cast<uint64_t>(first) * US, on_time = static_cast<uint64_t>(last + 1) * US;
    std::vector<GateChange> result;
    uint8_t seen = 0;
    bool off = false, released = false;
    for (auto& change : changes) {
        int64_t sample = change.time_ps == 0 ? 0 : case_sample(change.time_ps);
        if (sample < from) {
            result.push_back(change);
            seen = change.vector;
            continue;
        }
        if (!off) {
            result.push_back({off_time, 0});
            off = true;
        }
        if (sample < to) {
            seen = change.vector;
            continue;
        }
        if (!released) {
            result.push_back({on_time, seen});
            released = true;
        }
        result.push_back(change);
    }
    if (!off) result.push_back({off_time, 0});
    if (!released) result.push_back({on_time, seen});
    return result;
}

}  // namespace

// ----------------------------------------------------------------------------
// Scope triggers on lane quantities, interlock, solve reset
// ----------------------------------------------------------------------------
void test_monitors(const Options& options, Results& results) {
    Bench bench(options, results);
    MonitorProbe probe;
    if (!open_monitor_bench(bench)) return;
    bool attached = probe.attach(bench);
    if (!results.check(attached, "monitors.probe",
                       attached ? "" : "no public clk, solve_phase, gates_off and SNAPSHOT_PHASE in monitor_unit"))
        return;

    LaneRun trigger_run, interlock_run;
    std::string error;
    bool cases = read_case(options, "buck_dcm", TRIGGER_LANE, trigger_run, error);
    if (!results.check(cases, "monitors.case_files", error)) return;

    // the interlock lane runs the switch image with gate 0 toggled at
    // irregular points of the windows
    interlock_run.name = "switch_lane";
    interlock_run.lane = INTERLOCK_LANE;
    interlock_run.image = make_switch_image(INTERLOCK_LANE, SwitchImage());
    std::vector<GateChange> toggles{{0, 0x00}};
    for (uint64_t i = 1; i < 600; ++i)
        toggles.push_back({i * 1730 * NS + (i * 211) % 997 * NS, static_cast<uint8_t>(i & 1)});
    interlock_run.changes = delay_changes(toggles, GATE_DELAY_WINDOWS);

    // thresholds at the 40th and 60th percentiles of state 0, once the
    // buck's gates run (from 211 us of its case on)
    const int windows = 1000;
    auto states = preview_states(trigger_run, windows);
    states.erase(states.begin(), states.begin() + std::min<size_t>(states.size(), 220));
    std::sort(states.begin(), states.end());
    int64_t high = states.empty() ? 0 : states[states.size() * 6 / 10];
    int64_t low = states.empty() ? 0 : states[states.size() * 4 / 10];
    results.note("trigger 0 rises at state 0 >= " + std::to_string(high) + " and falls below " + std::to_string(low));

    // both lanes loaded, then the monitors configured while no lane runs,
    // so every compare starts without a value
    if (!load_lane(bench, interlock_run) || !load_lane(bench, trigger_run)) return;
    int64_t now_window = bench.time_base.sample_at(bench.kernel->now()) / 150;
    int64_t window_start = now_window + 80, window_end = now_window + 160;

    // compares 0 to 3 of the lane: state 0 at or above high, below low,
    // window at or above two numbers
    bool configured = write_threshold(bench, TRIGGER_LANE, 0, high) && write_threshold(bench, TRIGGER_LANE, 1, low) &&
                      write_threshold(bench, TRIGGER_LANE, 2, window_start & 0xFFFF) &&
                      write_threshold(bench, TRIGGER_LANE, 3, window_end & 0xFFFF);
    configured &= write_ok(bench, compare_address(TRIGGER_LANE, 0, 0), 0x100 | 0);
    configured &= write_ok(bench, compare_address(TRIGGER_LANE, 1, 0), 0x200 | 0);
    configured &= write_ok(bench, compare_address(TRIGGER_LANE, 2, 0), 0x100 | 34);
    configured &= write_ok(bench, compare_address(TRIGGER_LANE, 3, 0), 0x100 | 34);

    // trigger 0 hysteresis, trigger 1 a window span, trigger 2 the
    // inverted hysteresis, trigger 3 set once with no end condition
    const int base = 4 * TRIGGER_LANE;
    const uint32_t conditions[4] = {
        static_cast<uint32_t>((0x80 | base) | (0x80 | (base + 1)) << 8),
        static_cast<uint32_t>((0x80 | (base + 2)) | (0x80 | (base + 3)) << 8),
        static_cast<uint32_t>((0x80 | (base + 1)) | (0x80 | base) << 8),
        static_cast<uint32_t>(0x80 | (base + 2)),
    };
    for (int t = 0; t < 4; ++t)
        configured &= write_ok(bench, MONITORS + 0x200 + 4 * static_cast<uint32_t>(t), conditions[t]);
    configured &= write_ok(bench, INTERLOCK_MASK, 1u << INTERLOCK_LANE);
    const int bias = planted(options, "monitor_registers") ? 1 : 0;
    if (bias) configured &= write_ok(bench, MONITORS + 0x3FC, 0);
    results.check(configured, "monitors.configured");
    if (!start_lane(bench, trigger_run)) return;

    // ------------------------------------------------------------------------
    // Interlock on the second lane while the first one drives the triggers
    // ------------------------------------------------------------------------
    if (!start_lane(bench, interlock_run)) return;
    bench.kernel->run_for(30 * US);
    int64_t pin_window = bench.time_base.sample_at(bench.kernel->now()) / 150 + 2;
    uint64_t pin_edge = bench.time_base.sample_time(pin_window * 150 + 75) + 1234;
    bench.kernel->run_for(pin_edge - bench.kernel->now());
    bench.kernel->top()->interlock_n = 0;
    bench.kernel->run_for(1 * US);

    Transaction faults = bench.host->read(FAULTS);
    Transaction gates = bench.host->read(GATES_OFF);
    Transaction count = bench.host->read(trips(INTERLOCK_LANE));
    results.check(faults.answered && faults.data == (1u << INTERLOCK_LANE) && gates.data == (1u << INTERLOCK_LANE) &&
                  count.data == 1u + bias, "monitors.interlock.latched",
                  "FAULTS " + outcome(faults) + ", GATES_OFF " + outcome(gates) + ", TRIPS " + outcome(count));

    // a clear while the pin is low is used up and the latch stays
    write_ok(bench, FAULT_CLEAR, 1u << INTERLOCK_LANE);
    bench.kernel->run_for(2 * US);
    Transaction still = bench.host->read(FAULTS);
    bench.kernel->top()->interlock_n = 1;
    bench.kernel->run_for(2 * US);
    Transaction released = bench.host->read(FAULTS);
    results.check(still.answered && (still.data & 0x3F) == (1u << INTERLOCK_LANE) >> bias && released.answered &&
                  (released.data & 0x3F) == (1u << INTERLOCK_LANE), "monitors.interlock.clear_with_cause_used_up",
                  "FAULTS after the clear " + outcome(still) + ", after the pin release " + outcome(released));
    write_ok(bench, FAULT_CLEAR, 1u << INTERLOCK_LANE);
    bench.kernel->run_for(2 * US);
    Transaction cleared = bench.host->read(FAULTS);
    Transaction gates_after = bench.host->read(GATES_OFF);
    results.check(cleared.answered && cleared.data == 0u + bias && gates_after.answered && gates_after.data == 0,
                  "monitors.interlock.cleared", "FAULTS " + outcome(cleared) + ", GATES_OFF " + outcome(gates_after));

    run_windows(bench, trigger_run, windows);
    probe.recording = false;
    finish_lane(bench, trigger_run, "monitors.trigger_lane");

    // gates_off of the interlock lane: rise after the pin edge. The filter
    // decides the mode of the next window when it takes a token, so window
    // w + 1 is forced when gates_off was high since the token before that of w.
    std::vector<std::pair<uint64_t, uint64_t>> high_spans;
    uint64_t rise = 0;
    bool level = false;
    for (auto& sample : probe.samples) {
        bool bit = (sample.gates_off >> INTERLOCK_LANE) & 1;
        uint64_t edge = sample.time - static_cast<uint64_t>(SOLVE_PERIOD_PS);
        if (bit && !level) rise = edge;
        if (!bit && level) high_spans.push_back({rise, edge});
        level = bit;
    }
    if (level) high_spans.push_back({rise, UINT64_MAX});
    double delay = high_spans.empty() ? -1.0 : (static_cast<double>(high_spans.front().first) - pin_edge) / 1e3;
    char text[160];
    std::snprintf(text, sizeof text, "gates_off rises %.1f ns after the pin edge, %zu spans high", delay,
                  high_spans.size());
    // two to three solve periods, 22.2 to 33.3 ns
    results.check(high_spans.size() == 1 && delay >= 22.1 && delay <= 33.4 - 20.0 * bias,
                  "monitors.interlock.gates_off_delay", text);

    std::vector<int64_t> forced;
    uint64_t previous = 0;
    for (auto& record : bench.probes[INTERLOCK_LANE].records) {
        if (!(record.word & 0x20000)) continue;
        int64_t window = bench.unwrap_window(static_cast<uint16_t>(record.word), record.time);
        for (auto& span : high_spans)
            if (span.first < record.time && span.second > previous) {
                forced.push_back(window + 1);
                break;
            }
        previous = record.time;
    }
    bool contiguous = !forced.empty() && forced.back() - forced.front() + 1 == static_cast<int64_t>(forced.size());
    std::string forced_text = forced.empty() ? "no window forced" :
        "windows " + std::to_string(forced.front()) + " to " + std::to_string(forced.back()) +
        " forced, pin edge in window " + std::to_string(pin_window);
    int64_t latest = planted(options, "interlock_window") ? pin_window : pin_window + 1;
    results.check(contiguous && forced.front() >= pin_window && forced.front() <= latest,
                  "monitors.interlock.first_forced_window", forced_text);

    // the lane's outputs follow the model with its gates off in those windows
    if (contiguous) {
        interlock_run.changes = gates_forced_off(interlock_run.changes, forced.front() - interlock_run.first_window,
                                                 forced.back() - interlock_run.first_window);
        results.note("interlock lane model: gates off in " + forced_text);
    }
    finish_lane(bench, interlock_run, "monitors.interlock_lane");

    // ------------------------------------------------------------------------
    // Trigger pins against the trigger rule on the model's steps
    // ------------------------------------------------------------------------
    const ExpectedLane& model = *bench.expected[TRIGGER_LANE];
    auto hits = [&](int64_t k) {
        std::array<bool, 4> hit{};
        if (k < 0 || model.steps.empty()) return hit;
        const auto& step = model.steps[static_cast<size_t>(std::min<int64_t>(k, model.steps.size() - 1))];
        int64_t window = (trigger_run.first_window + std::min<int64_t>(k, model.steps.size() - 1)) & 0xFFFF;
        hit[0] = step.state[0] >= high;
        hit[1] = step.state[0] < low;
        hit[2] = window >= (window_start & 0xFFFF);
        hit[3] = window >= (window_end & 0xFFFF);
        return hit;
    };
    // level after the evaluation of model step k, for k = -1 up
    std::map<int64_t, uint8_t> levels;
    uint8_t pins = 0;
    levels[-1] = 0;
    for (int64_t k = 0; k < static_cast<int64_t>(model.steps.size()) + 40; ++k) {
        auto hit = hits(k);
        bool start[4] = {hit[0], hit[2], hit[1], hit[2]};
        bool end[4] = {hit[1], hit[3], hit[0], false};
        for (int t = 0; t < 4; ++t) {
            bool old = (pins >> t) & 1;
            bool now = !end[t] && (start[t] || old);
            pins = static_cast<uint8_t>((pins & ~(1 << t)) | (now << t));
        }
        levels[k] = pins;
    }

    // the pins change only at the start of the phase two after the snapshot
    // phase, and in that phase show the level of the last step committed
    // before the snapshot
    int change_phase = (probe.snapshot_phase + 2) % 90;
    if (planted(options, "trigger_phase")) change_phase = (change_phase + 1) % 90;
    const auto& published = bench.probes[TRIGGER_LANE].published;
    std::string phase_detail, level_detail;
    int changes = 0, rises[4] = {}, falls[4] = {}, compared = 0;
    size_t next_published = 0;
    int64_t evaluated = -1;
    for (size_t i = 1; i < probe.samples.size(); ++i) {
        const auto& sample = probe.samples[i];
        uint8_t before = probe.samples[i - 1].pins;
        if (sample.pins != before) {
            ++changes;
            for (int t = 0; t < 4; ++t) {
                rises[t] += ((sample.pins >> t) & 1) && !((before >> t) & 1);
                falls[t] += !((sample.pins >> t) & 1) && ((before >> t) & 1);
            }
            if (sample.phase != change_phase && phase_detail.empty())
                phase_detail = "pins " + hex(before, 1) + " to " + hex(sample.pins, 1) + " first seen in solve phase " +
                               std::to_string(sample.phase) + " at " + std::to_string(sample.time / 1e6) + " us";
        }
        if (sample.phase != change_phase) continue;

        // commit 4 cycles after the publish, by the end of the snapshot phase
        uint64_t snapshot_end = sample.time - static_cast<uint64_t>(2 * SOLVE_PERIOD_PS);
        while (next_published < published.size() &&
               published[next_published].time + static_cast<uint64_t>(4 * SOLVE_PERIOD_PS) < snapshot_end) {
            const PublishedStep& step = published[next_published];
            evaluated = bench.unwrap_window(step.window, step.time) - trigger_run.first_window;
            ++next_published;
        }
        if (evaluated < 0 || evaluated >= static_cast<int64_t>(model.steps.size())) continue;
        ++compared;
        uint8_t want = levels[evaluated] ^ (bias && compared == 50 ? 1 : 0);
        if (sample.pins != want && level_detail.empty())
            level_detail = "step " + std::to_string(evaluated) + ": pins " + hex(sample.pins, 1) + ", expected " +
                           hex(want, 1);
    }
    std::snprintf(text, sizeof text, "%d pin changes, all first seen in phase %d (snapshot phase %d)", changes,
                  change_phase, probe.snapshot_phase);
    results.check(phase_detail.empty() && changes > 0, "monitors.trigger_change_phase",
                  phase_detail.empty() ? text : phase_detail);
    std::snprintf(text, sizeof text, "%d steps, rises %d %d %d %d, falls %d %d %d %d", compared, rises[0], rises[1],
                  rises[2], rises[3], falls[0], falls[1], falls[2], falls[3]);
    results.check(level_detail.empty() && compared > 100 && rises[0] > 1 && falls[0] > 1 && rises[1] == 1 &&
                  falls[1] == 1 && rises[3] == 1 && falls[3] == 0, "monitors.trigger_levels",
                  level_detail.empty() ? text : level_detail + " (" + text + ")");

    // ------------------------------------------------------------------------
    // Solve reset alone with the monitors configured and a fault latched
    // ------------------------------------------------------------------------
    bench.kernel->top()->interlock_n = 0;
    bench.kernel->run_for(1 * US);
    bench.kernel->top()->interlock_n = 1;
    bench.kernel->run_for(1 * US);
    Transaction latched = bench.host->read(FAULTS);
    uint8_t pins_before = bench.kernel->top()->trigger_out;
    Transaction hold = bench.host->write(address::system(system_register::DOMAIN_RESET), 0x1);
    bench.kernel->run_for(2 * US);
    uint8_t pins_in_reset = bench.kernel->top()->trigger_out;

    // release and a read in the first cycles after it: two frames at once
    Request release{bench.host->next_sequence++, command::WRITE, address::system(system_register::DOMAIN_RESET), 0};
    Request first{bench.host->next_sequence++, command::READ, FAULTS, 0};
    auto bytes = encode_request(release);
    auto more = encode_request(first);
    bytes.insert(bytes.end(), more.begin(), more.end());
    ReplyParser release_parser(release.sequence, release.command), first_parser(first.sequence, first.command);
    bool release_done = false, first_done = false;
    bench.bridge->host_send(bytes);
    bench.kernel->run_until([&] {
        while (!bench.bridge->received.empty()) {
            uint8_t byte = bench.bridge->received.front();
            bench.bridge->received.pop_front();
            release_done = release_parser.feed(byte) || release_done;
            first_done = first_parser.feed(byte) || first_done;
        }
        return release_done && first_done;
    }, 40 * US);
    bool first_ok = first_done && first_parser.reply().status == status::OK &&
                    first_parser.reply().word() == (1u << INTERLOCK_LANE) + bias;
    results.check(latched.answered && latched.data == (1u << INTERLOCK_LANE) && hold.answered &&
                  hold.status == status::OK && release_done && first_ok, "monitors.solve_reset.first_access_after",
                  "FAULTS before " + outcome(latched) + ", first read after the release " +
                  (first_done ? std::string(status::name(first_parser.reply().status)) + " " +
                  hex(first_parser.reply().word()) : std::string("no reply")));

    Transaction compare = bench.host->read(compare_address(TRIGGER_LANE, 0, 0));
    Transaction threshold = bench.host->read(compare_address(TRIGGER_LANE, 0, 0x4));
    Transaction trigger = bench.host->read(MONITORS + 0x200 + 12);
    Transaction mask = bench.host->read(INTERLOCK_MASK);
    Transaction gates_kept = bench.host->read(GATES_OFF);
    Transaction trips_after = bench.host->read(trips(INTERLOCK_LANE));
    Transaction levels_after = bench.host->read(MONITORS + 0x214);
    uint8_t pins_after = bench.kernel->top()->trigger_out;
    uint8_t final_levels = levels.rbegin()->second;
    std::snprintf(text, sizeof text, "pins %x before (expected %x), %x in reset, %x after; ", pins_before, final_levels,
                  pins_in_reset, pins_after);
    results.check((final_levels & 0x8) && pins_before == final_levels && pins_in_reset == 0 && pins_after == 0 &&
                  compare.data == 0 && threshold.data == 0 && trigger.data == 0 && mask.data == 0x3Fu - bias &&
                  gates_kept.data == (1u << INTERLOCK_LANE) && trips_after.data == 0 && levels_after.data == 0,
                  "monitors.solve_reset.state",
                  text + std::string("COMPARE ") + outcome(compare) + ", THRESHOLD_LO " + outcome(threshold) +
                  ", TRIGGER 3 " + outcome(trigger) + ", INTERLOCK_MASK " + outcome(mask) + ", GATES_OFF " +
                  outcome(gates_kept) + ", TRIPS " + outcome(trips_after) + ", TRIGGER_LEVELS " + outcome(levels_after));
    write_ok(bench, FAULT_CLEAR, 1u << INTERLOCK_LANE);
    bench.kernel->run_for(2 * US);
    Transaction after_clear = bench.host->read(FAULTS);
    results.check(after_clear.answered && after_clear.data == 0u + bias, "monitors.solve_reset.kept_fault_cleared",
                  "FAULTS " + outcome(after_clear));
    bridge_clean(bench, "monitors");
}

// ----------------------------------------------------------------------------
// Flash access through the host
// ----------------------------------------------------------------------------
namespace {

const uint32_t FLASH_ADDRESS = 0x60000000;
const uint32_t FLASH_COMMAND = 0x60000004;
const uint32_t FLASH_STATUS = 0x60000008;
const uint32_t FLASH_IDENTITY = 0x6000000C;
const uint32_t FLASH_COMPLETED = 0x60000010;
const uint32_t FLASH_REFUSED = 0x60000014;
const uint32_t FLASH_PAGE = 0x60000400;
constexpr uint8_t BUSY = 0x09;

// starts a command and polls STATUS until BUSY clears
Transaction flash_command(Bench& bench, uint32_t address, uint32_t command, uint64_t timeout, bool& refused_busy,
                          uint8_t busy_code = BUSY) {
    bench.host->write(FLASH_ADDRESS, address);
    Transaction start = bench.host->write(FLASH_COMMAND, command);
    Transaction status_word;
    if (!start.answered || start.status != status::OK) return start;
    uint64_t end = bench.kernel->now() + timeout;
    bool probed = false;
    for (;;) {
        status_word = bench.host->read(FLASH_STATUS);
        if (!status_word.answered || !(status_word.data & 1)) break;
        if (!probed) {
            Transaction busy = bench.host->write(FLASH_ADDRESS, 0x000000);
            refused_busy = busy.answered && busy.status == busy_code;
            probed = true;
        }
        if (bench.kernel->now() >= end) break;
        bench.kernel->run_for(5 * US);
    }
    return status_word;
}

}  // namespace

void test_flash(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!bench.power_up()) return;
    bench.host->open_session();
    auto& flash = bench.flash->model;
    const int bias = planted(options, "flash_registers") ? 1 : 0;

    bool busy_refused = false;
    Transaction identity_status = flash_command(bench, 0, 5, 50 * US, busy_refused);
    Transaction identity = bench.host->read(FLASH_IDENTITY);
    results.check(identity_status.answered && (identity_status.data & 7) == 2 && identity.data == 0xEF4018u + bias,
                  "flash.read_id", "STATUS " + outcome(identity_status) + ", IDENTITY " + outcome(identity));

    // erase a sector of the update region that holds old data
    const uint32_t sector = 0x012000, page = 0x012100;
    for (uint32_t i = 0; i < 4096; i += 97) flash.poke(sector + i, static_cast<uint8_t>(i));
    uint64_t erases = flash.erases();
    busy_refused = false;
    Transaction erase = flash_command(bench, sector, 3, 400 * US, busy_refused, static_cast<uint8_t>(BUSY + bias));
    bool erased = true;
    for (uint32_t i = 0; i < 4096; ++i) erased &= flash.peek(sector + i) == 0xFF;
    results.check(erase.answered && (erase.data & 7) == 2 && erased && flash.erases() == erases + 1 + bias,
                  "flash.erase_update_sector", "STATUS " + outcome(erase) + (erased ? "" : ", sector not erased"));
    results.check(busy_refused, "flash.busy_refuses_writes", "ADDRESS write during the erase");

    // program a page from the buffer
    std::vector<uint8_t> pattern(256);
    for (int i = 0; i < 256; ++i) pattern[i] = static_cast<uint8_t>(i * 37 + 11);
    bool buffered = true;
    for (int w = 0; w < 64; ++w) {
        uint32_t word = static_cast<uint32_t>(pattern[4 * w]) << 24 | pattern[4 * w + 1] << 16 |
                        pattern[4 * w + 2] << 8 | pattern[4 * w + 3];
        buffered &= write_ok(bench, FLASH_PAGE + 4 * static_cast<uint32_t>(w), word);
    }
    Transaction program = flash_command(bench, page, 2 | (255u << 8), 100 * US, busy_refused);
    bool programmed = true;
    for (int i = 0; i < 256; ++i)
        programmed &= flash.peek(page + static_cast<uint32_t>(i)) == (pattern[i] ^ (bias && i == 7 ? 1 : 0));
    results.check(buffered && program.answered && (program.data & 7) == 2 && programmed, "flash.program_page",
                  "STATUS " + outcome(program) + (programmed ? "" : ", flash bytes differ from the page buffer"));

    // read back into a cleared buffer
    for (int w = 0; w < 64; ++w) write_ok(bench, FLASH_PAGE + 4 * static_cast<uint32_t>(w), 0);
    Transaction read = flash_command(bench, page, 1 | (255u << 8), 100 * US, busy_refused);
    std::string detail;
    if (planted(options, "flash_data")) pattern[100] ^= 0x01;
    for (int w = 0; w < 64 && detail.empty(); ++w) {
        Transaction word = bench.host->read(FLASH_PAGE + 4 * static_cast<uint32_t>(w));
        uint32_t want = static_cast<uint32_t>(pattern[4 * w]) << 24 | pattern[4 * w + 1] << 16 |
                        pattern[4 * w + 2] << 8 | pattern[4 * w + 3];
        if (!word.answered || word.data != want)
            detail = "page word " + std::to_string(w) + ": " + outcome(word) + ", expected " + hex(want);
    }
    results.check(read.answered && (read.data & 7) == 2 && detail.empty(), "flash.read_back_page",
                  "STATUS " + outcome(read) + (detail.empty() ? "" : ", " + detail));

    // erase of the golden region refused, nothing sent to the flash
    uint64_t frames = flash.frames();
    Transaction refused_before = bench.host->read(FLASH_REFUSED);
    bench.host->write(FLASH_ADDRESS, 0x410000);
    Transaction golden = bench.host->write(FLASH_COMMAND, 3);
    bench.kernel->run_for(5 * US);
    Transaction refused_after = bench.host->read(FLASH_REFUSED);
    results.check(golden.answered && golden.status == status::PROTECTED + bias && flash.frames() == frames &&
                  refused_after.data == refused_before.data + 1, "flash.golden_erase_refused",
                  "COMMAND " + outcome(golden) + ", " + std::to_string(flash.frames() - frames) + " flash frames");
    Transaction completed = bench.host->read(FLASH_COMPLETED);
    results.check(completed.answered && completed.data == 4u + bias, "flash.completed_count", outcome(completed));
    bridge_clean(bench, "flash");
}
