// ============================================================================
// tests_rates.cpp  Six lanes with capture and readout at full rate
// ============================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>

#include "capture_host.h"
#include "directed_image.h"
#include "lane_run.h"
#include "tests.h"

#include "verilated_syms.h"

namespace {

namespace reg = capture_register;

constexpr int LANES = 6;
constexpr int CALIBRATION_LANE = 5;
const char* const NETWORKS[] = {"buck_dcm", "inverter_rl", "bridge_rc"};

// The long run of 60,000 windows takes about 25 minutes on one core, most
// of it in the full load of the six lanes.
constexpr int LONG_WINDOWS = 60000;

// stated rates, bytes per second
constexpr double CAPTURE_RATE = 32 * 2 * 1e6;
constexpr double READOUT_RATE = 30e6;

// at most 38 steps are between the snapshot and the ring (Capture, FIFO sizing)
constexpr int STEPS_IN_FLIGHT = 38;

constexpr uint32_t OUTPUT_LATE = 0x88;
constexpr int HALTED_LANE = 4;

// Window word, state 0 and 1, output 0 and switch word of every lane, and
// two more outputs. Channel 0 names the step of every lane.
const std::vector<Channel> CHANNEL_TABLE = {
    {0, 34, true, 0}, {0, 0, false, 20}, {0, 1, false, 20}, {0, 28, false, 18}, {0, 32, true, 0},
    {1, 34, true, 0}, {1, 0, false, 20}, {1, 1, false, 20}, {1, 28, false, 18}, {1, 32, true, 0},
    {2, 34, true, 0}, {2, 0, false, 20}, {2, 1, false, 20}, {2, 28, false, 18}, {2, 32, true, 0},
    {3, 34, true, 0}, {3, 0, false, 20}, {3, 1, false, 20}, {3, 28, false, 18}, {3, 32, true, 0},
    {4, 34, true, 0}, {4, 0, false, 20}, {4, 1, false, 20}, {4, 28, false, 18}, {4, 32, true, 0},
    {5, 34, true, 0}, {5, 0, false, 20}, {5, 1, false, 20}, {5, 28, false, 18}, {5, 32, true, 0},
    {0, 29, false, 18}, {3, 30, false, 18},
};

// The inverter's load takes about 25 s of a short run, so a short run puts a
// second buck on lane 4 in its place.
std::string network_of(const Options& options, int lane) {
    return lane == 4 && !options.long_run ? NETWORKS[0] : NETWORKS[lane % 3];
}

std::string text_of(const std::optional<uint32_t>& value) { return value ? hex(*value) : "no reply"; }
std::string count_text(const std::optional<uint64_t>& value) {
    return value ? std::to_string(*value) : std::string("no reply");
}

double megabytes(double bytes_per_second) { return bytes_per_second / 1e6; }

int64_t window_at(const Bench& bench, uint64_t time) {
    int64_t sample = bench.time_base.sample_at(time);
    return sample >= 0 ? sample / 150 : -((149 - sample) / 150);
}

// ----------------------------------------------------------------------------
// Commits and snapshot instants at the quantity snapshot
// ----------------------------------------------------------------------------
// A lane whose step commits after the snapshot phase is stale at that
// snapshot, and capture records its step before. The registered commit of
// the take cycle still counts for the snapshot, so a commit and a take seen
// at the same edge belong together.
class SnapshotProbe {
public:
    bool attach(Bench& bench) {
        for (auto& entry : *bench.context->scopeNameMap()) {
            const VerilatedScope* scope = entry.second;
            if (!scope->varsp()) continue;
            clock_ = scope->varFind("clk");
            phase_ = scope->varFind("solve_phase");
            aligned_ = scope->varFind("solve_aligned");
            commit_ = scope->varFind("commit");
            const VerilatedVar* parameter = scope->varFind("SNAPSHOT_PHASE");
            if (clock_ && phase_ && aligned_ && commit_ && parameter) {
                snapshot_phase = static_cast<int>(*static_cast<const uint32_t*>(parameter->datap()));
                return true;
            }
        }
        clock_ = phase_ = aligned_ = commit_ = nullptr;
        return false;
    }

    void sample(uint64_t now) {
        if (!clock_) return;
        bool clock = byte(clock_) & 1;
        if (clock && !clock_before_) {
            for (int lane = 0; lane < LANES; ++lane)
                if (commit_before_[lane]) commits[lane].push_back(now);
            if (aligned_before_ && phase_before_ == snapshot_phase) takes.push_back(now);
        }
        clock_before_ = clock;
        phase_before_ = byte(phase_) & 0x7F;
        aligned_before_ = byte(aligned_) & 1;
        for (int lane = 0; lane < LANES; ++lane)
            commit_before_[lane] = static_cast<const uint8_t*>(commit_->datap())[lane] & 1;
    }

    // commits of a lane's steps from step 0 on, once the lane has run
    void keep_from(int lane, uint64_t first_publish) {
        auto& list = commits[lane];
        list.erase(list.begin(), std::upper_bound(list.begin(), list.end(), first_publish));
    }

    // the step a lane holds at a take, -1 before its step 0
    int64_t held(int lane, uint64_t take) const {
        const auto& list = commits[lane];
        return static_cast<int64_t>(std::upper_bound(list.begin(), list.end(), take) - list.begin()) - 1;
    }

    // the take that first holds step k of lane 0
    std::optional<uint64_t> take_of(int64_t step) const {
        const auto& list = commits[0];
        if (step < 0 || step >= static_cast<int64_t>(list.size())) return std::nullopt;
        auto found = std::lower_bound(takes.begin(), takes.end(), list[static_cast<size_t>(step)]);
        if (found == takes.end()) return std::nullopt;
        return *found;
    }

    std::array<std::vector<uint64_t>, LANES> commits;
    std::vector<uint64_t> takes;
    int snapshot_phase = -1;

private:
    static uint8_t byte(const VerilatedVar* variable) { return *static_cast<const uint8_t*>(variable->datap()); }
    const VerilatedVar* clock_ = nullptr;
    const VerilatedVar* phase_ = nullptr;
    const VerilatedVar* aligned_ = nullptr;
    const VerilatedVar* commit_ = nullptr;
    bool clock_before_ = false;
    int phase_before_ = -1;
    bool aligned_before_ = false;
    std::array<bool, LANES> commit_before_{};
};

// Lanes 0 to 4 take their networks on empty memories. Lane 5 has run the
// switch image of the load delay, so it is halted and its network is loaded
// over that image.
bool load_lanes(Bench& bench, std::vector<LaneRun>& runs) {
    for (int lane = 0; lane < LANES; ++lane) {
        std::string error;
        std::string network = network_of(bench.options, lane);
        bool ok = read_case(bench.options, network, lane, runs[lane], error);
        bench.results.check(ok, "rates.case_files.lane" + std::to_string(lane), error);
        if (!ok) return false;
        runs[lane].name = network + ".lane" + std::to_string(lane);
    }
    for (int lane = 0; lane < CALIBRATION_LANE; ++lane)
        if (!load_lane(bench, runs[lane])) return false;

    // A full load takes tens of milliseconds, so the time base is measured
    // again before the last load.
    if (bench.options.full_load && !bench.calibrate(CALIBRATION_LANE)) return false;

    LaneRun switch_run;
    switch_run.name = "load_delay";
    switch_run.lane = CALIBRATION_LANE;
    switch_run.image = make_switch_image(CALIBRATION_LANE, SwitchImage());
    Transaction halt = bench.host->write(address::lane(CALIBRATION_LANE, lane_register::CONTROL), 0);
    if (!bench.results.check(halt.answered && halt.status == status::OK, "rates.calibration_lane_halt",
                             halt.answered ? status::name(halt.status) : "no reply"))
        return false;
    bench.kernel->run_for(3 * US);
    return reload_lane(bench, switch_run, runs[CALIBRATION_LANE], runs[CALIBRATION_LANE].name);
}

}  // namespace

// ----------------------------------------------------------------------------
// Six lanes, a continuous record of 32 channels and block readout
// ----------------------------------------------------------------------------
void test_rates(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!bench.power_up()) return;
    Transaction session = bench.host->open_session();
    if (!results.check(session.answered && session.status == status::OK, "open_session",
                       session.answered ? status::name(session.status) : "no reply"))
        return;
    if (!bench.calibrate(CALIBRATION_LANE)) return;
    if (!results.check(measure_load_delay(bench, CALIBRATION_LANE), "rates.load_delay")) return;
    CaptureHost capture(bench);

    SnapshotProbe snapshots;
    bool attached = snapshots.attach(bench);
    if (!results.check(attached, "rates.snapshot_probe",
                       attached ? "snapshot phase " + std::to_string(snapshots.snapshot_phase)
                                : "no public clk, solve_phase, solve_aligned and commit in quantity_snapshot"))
        return;
    bench.kernel->watch([&] {
        snapshots.sample(bench.kernel->now());
        return false;
    });

    std::vector<LaneRun> runs(LANES);
    if (!load_lanes(bench, runs)) return;
    uint32_t ready_status = 0;
    bool ready = capture.wait_status([](uint32_t s) { return (s & reg::SDRAM_READY) != 0; }, 300 * US,
                                     &ready_status);
    if (!results.check(ready, "rates.sdram_ready", "STATUS " + hex(ready_status))) return;
    for (auto& run : runs)
        if (!start_lane(bench, run)) return;

    // planted: lane 4 is halted once it runs, and the host drains the link at
    // a third of its rate. Further plants expect two channels more, ask for
    // the first block as unwritten, take lane 3 one step early in the
    // reference, and expect one more stale and one more recorded step.
    std::array<uint64_t, LANES> halted_at;
    halted_at.fill(UINT64_MAX);
    if (planted(options, "rates_halt")) {
        halted_at[HALTED_LANE] = bench.kernel->now();
        bench.host->write(address::lane(HALTED_LANE, lane_register::CONTROL), 0);
    }
    if (planted(options, "rates_throttle")) {
        bench.bridge->tx_stall_chance = 0.2;
        bench.bridge->stall_min = 10;
        bench.bridge->stall_max = 10;
    }

    // A throttled block reply must still end within the reply timeout, so the
    // allowance per byte is set for 5 MB/s.
    bench.host->byte_time = 200 * NS;

    // ------------------------------------------------------------------------
    // Continuous record, blocks read back to back
    // ------------------------------------------------------------------------
    bool armed = capture.load_channels(CHANNEL_TABLE) && capture.write(reg::MODE, 1) &&
                 capture.write(reg::CONTROL, reg::ARM);
    results.check(armed, "rates.record_armed");
    if (!armed) return;

    const int windows = options.long_run ? LONG_WINDOWS : options.windows;
    const uint32_t units = options.long_run ? 4096 : 1024;
    const uint64_t end = bench.time_base.sample_time((runs.back().first_window + windows) * 150);

    std::optional<uint64_t> known = uint64_t{0};
    while (known && *known < units && bench.kernel->now() < end) {
        bench.kernel->run_for(10 * US);
        known = capture.write_count();
    }
    if (!results.check(known && *known >= units, "rates.first_block_written", "WRITE_COUNT " + count_text(known)))
        return;
    uint64_t first_known = *known;

    const uint64_t begin = bench.kernel->now();
    const uint64_t written_begin = bench.sdram->model.statistics().words_written;
    std::vector<CapturedBlock> blocks;
    uint64_t next = 0, data_bytes = 0, retried = 0, count_reads = 1;
    std::string rejected;
    while (bench.kernel->now() < end) {
        if (next + units > *known) {
            known = capture.write_count();
            ++count_reads;
            if (!known) break;
            if (next + units > *known) {
                bench.kernel->run_for(2 * US);
                continue;
            }
        }
        uint64_t known_before = blocks.empty() && planted(options, "rates_host") ? 0 : *known;
        CapturedBlock block = capture.read_block("block" + std::to_string(blocks.size()), next, units, known_before);
        retried += block.transaction.attempts > 1;
        if (!block.rejected.empty() && rejected.empty()) rejected = block.name + ": " + block.rejected;
        if (!block.reply.error.empty()) break;
        data_bytes += block.reply.data.size();
        next += units;
        blocks.push_back(std::move(block));
    }
    const uint64_t finish = bench.kernel->now();
    const uint64_t written_finish = bench.sdram->model.statistics().words_written;
    auto count_finish = capture.write_count();
    auto overflows = capture.read(reg::OVERFLOWS);
    auto stale = capture.read(reg::STALE_STEPS);
    auto state = capture.status();

    // ------------------------------------------------------------------------
    // Rates over the readout interval
    // ------------------------------------------------------------------------
    const double seconds = static_cast<double>(finish - begin) * 1e-12;
    const double interval_windows = static_cast<double>(finish - begin) / US;
    const double capture_bytes = 2.0 * static_cast<double>(written_finish - written_begin);
    const double capture_rate = seconds > 0 ? capture_bytes / seconds : 0;
    const double readout_rate = seconds > 0 ? static_cast<double>(data_bytes) / seconds : 0;
    const bool recording = state && ((*state & 3) == reg::ARMED || (*state & 3) == reg::TRIGGERED);
    const double capture_expected = planted(options, "rates_rate") ? CAPTURE_RATE * 34 / 32 : CAPTURE_RATE;
    char text[400];
    std::snprintf(text, sizeof text,
                  "%.2f MB/s, %.0f bytes written at the SDRAM pins in %.1f us (%.0f expected within %d steps), "
                  "WRITE_COUNT %llu to %s units, OVERFLOWS %s, STALE_STEPS %s, STATUS %s",
                  megabytes(capture_rate), capture_bytes, interval_windows, capture_expected * seconds,
                  STEPS_IN_FLIGHT, static_cast<unsigned long long>(first_known), count_text(count_finish).c_str(),
                  text_of(overflows).c_str(), text_of(stale).c_str(), text_of(state).c_str());
    bool capture_ok = seconds > 0 && std::abs(capture_bytes - capture_expected * seconds) <= 64.0 * STEPS_IN_FLIGHT &&
                      overflows == 0u && recording;
    results.check(capture_ok, "rates.capture", text);

    std::snprintf(text, sizeof text,
                  "%.2f MB/s, %zu blocks of %u bytes in %.1f us, %llu retried, %llu WRITE_COUNT reads, "
                  "target %.2f MB/s",
                  megabytes(readout_rate), blocks.size(), 16 * units, interval_windows,
                  static_cast<unsigned long long>(retried), static_cast<unsigned long long>(count_reads),
                  megabytes(READOUT_RATE));
    results.check(!blocks.empty() && readout_rate >= READOUT_RATE, "rates.readout", text);
    results.check(!blocks.empty() && rejected.empty(), "rates.blocks_accepted",
                  rejected.empty() ? std::to_string(blocks.size()) + " blocks accepted by the host check" : rejected);

    // ------------------------------------------------------------------------
    // Record end: every step from the first to the last one written
    // ------------------------------------------------------------------------
    capture.write(reg::CONTROL, reg::STOP);
    uint32_t last_status = 0;
    bool stopped = capture.wait_status([](uint32_t s) { return (s & 3) == reg::STOPPED && !(s & reg::CHUNK_WAITS); },
                                       40 * US, &last_status);
    auto count_stop = capture.write_count();
    auto stale_stop = capture.read(reg::STALE_STEPS);
    CapturedBlock last;
    if (stopped && count_stop && *count_stop >= 4)
        last = capture.read_block("last_step", *count_stop - 4, 4, *count_stop);

    // ------------------------------------------------------------------------
    // Lanes halted, steps against windows
    // ------------------------------------------------------------------------
    struct Halt {
        uint64_t sent = 0, answered = 0;
        bool ok = false;
    };
    std::vector<Halt> halts(LANES);
    for (int lane = 0; lane < LANES; ++lane) {
        halts[lane].sent = bench.kernel->now();
        Transaction halt = bench.host->write(address::lane(lane, lane_register::CONTROL), 0);
        halts[lane].answered = bench.kernel->now();
        halts[lane].ok = halt.answered && halt.status == status::OK;
    }
    std::vector<LaneOutcome> outcomes;
    for (auto& run : runs)
        outcomes.push_back(finish_lane(bench, run, "rates." + run.name));

    results.note("lane  network        windows    STEPS  CUT_FOURTH  CUT_RETRY  CUT_CYCLES  OUTPUT_LATE");
    for (int lane = 0; lane < LANES; ++lane) {
        const LaneRun& run = runs[lane];
        const auto& counter = outcomes[lane].counters;
        int64_t sent = window_at(bench, halts[lane].sent) - run.first_window;
        int64_t answered = window_at(bench, halts[lane].answered) - run.first_window;
        Transaction late = bench.host->read(address::source(lane, OUTPUT_LATE));
        uint32_t late_steps = late.data - run.output_late_before;
        std::snprintf(text, sizeof text, "%4d  %-12s %9lld %8d %11u %10u %11u %12s", lane,
                      network_of(options, lane).c_str(),
                      static_cast<long long>(sent), run.steps, counter[grassbird::kCutFourth],
                      counter[grassbird::kCutRetry], counter[grassbird::kCutCycles],
                      late.answered ? std::to_string(late_steps).c_str() : "no reply");
        results.note(text);

        // The window in which the halt arrives may finish its step, so STEPS
        // lies between the windows ended before the halt was sent and those
        // ended when it was answered.
        std::snprintf(text, sizeof text, "STEPS %d, %lld windows ended before the halt was sent, %lld when it was "
                      "answered", run.steps, static_cast<long long>(sent), static_cast<long long>(answered));
        results.check(halts[lane].ok && outcomes[lane].read && run.steps >= sent && run.steps <= answered &&
                      sent >= windows, "rates.steps.lane" + std::to_string(lane), text);
    }

    // ------------------------------------------------------------------------
    // Every captured word against the lane models
    // ------------------------------------------------------------------------
    CaptureReference reference(bench, CHANNEL_TABLE);
    reference.unwrap_at_arrival = true;
    for (auto& run : runs) reference.add(&run);
    for (auto& run : runs) snapshots.keep_from(run.lane, run.published_at);
    auto take_of = [&](int64_t global_window) { return snapshots.take_of(global_window - runs[0].first_window); };
    reference.step_of = [&](int lane, int64_t global_window) -> std::optional<int64_t> {
        auto take = take_of(global_window);
        if (!take) return std::nullopt;
        return snapshots.held(lane, *take) - (lane == 3 && planted(options, "rates_word") ? 1 : 0);
    };
    // The step after the held one is only a figure for the report: a word
    // of a stale lane must still equal its held step.
    CaptureReference newer(bench, CHANNEL_TABLE);
    newer.unwrap_at_arrival = true;
    for (auto& run : runs) newer.add(&run);
    newer.step_of = [&](int lane, int64_t global_window) -> std::optional<int64_t> {
        auto take = take_of(global_window);
        if (!take) return std::nullopt;
        return snapshots.held(lane, *take) + 1;
    };
    auto stale_at = [&](int lane, uint64_t take) {
        auto found = std::lower_bound(snapshots.takes.begin(), snapshots.takes.end(), take);
        if (found == snapshots.takes.begin()) return false;
        int64_t held = snapshots.held(lane, take);
        return held >= 0 && held == snapshots.held(lane, *(found - 1)) && halted_at[lane] > take;
    };

    int steps = 0, words = 0, differing = 0, differing_stale = 0, differing_next = 0, differing_steps = 0;
    std::string detail, differences;
    int64_t previous = -1;
    for (auto& block : blocks) {
        if (!block.rejected.empty() || !detail.empty()) continue;
        if (block.reply.data.size() != 16ull * block.units) {
            detail = block.name + ": no data";
            continue;
        }
        for (uint32_t s = 0; s < block.units / 4 && detail.empty(); ++s) {
            int64_t window = bench.unwrap_window(block_word(block, s, 0), block.received);
            std::string where = block.name + " step " + std::to_string(s) + " (window " + std::to_string(window) + ")";
            if (previous >= 0 && window != previous + 1) {
                detail = where + " follows window " + std::to_string(previous);
                break;
            }
            previous = window;
            std::string why;
            auto want = reference.step_words_at(window, why);
            auto take = take_of(window);
            if (!want || !take) {
                detail = where + ": " + (want ? "no take" : why);
                break;
            }
            std::optional<std::vector<uint16_t>> next;
            bool differs = false;
            for (int c = 0; c < CHANNELS; ++c) {
                uint16_t got = block_word(block, s, c);
                const Channel& channel = CHANNEL_TABLE[c];
                if (got == (*want)[c]) {
                    ++words;
                    continue;
                }
                bool stale = stale_at(channel.lane, *take);
                if (!next) next = newer.step_words_at(window, why);
                ++differing;
                differing_stale += stale;
                differing_next += next && got == (*next)[c];
                differs = true;
                if (differing <= 4)
                    differences += std::string(differences.empty() ? "" : "; ") + where + " channel " +
                                   std::to_string(c) + " (lane " + std::to_string(channel.lane) + (stale ? ", stale" : "") +
                                   ", quantity " + std::to_string(channel.quantity) + "): " + hex(got, 4) +
                                   ", held step " + hex((*want)[c], 4) + ", next step " +
                                   (next ? hex((*next)[c], 4) : std::string("unknown"));
            }
            differing_steps += differs;
            ++steps;
        }
    }
    if (detail.empty() && differing)
        detail = std::to_string(differing) + " words in " + std::to_string(differing_steps) + " of " +
                 std::to_string(steps) + " steps differ from the step held at the take (" +
                 std::to_string(differing_stale) + " of stale lanes, " + std::to_string(differing_next) +
                 " equal to the lane's next step), " + std::to_string(words) + " equal; " + differences;
    std::snprintf(text, sizeof text, "%d steps of %zu blocks, %d words equal to the lane models at the step held "
                  "at the take", steps, blocks.size(), words);
    results.check(detail.empty() && steps > 0, "rates.capture_words", detail.empty() ? text : detail);

    // no step lost between the first and the last one of the record
    bool last_read = last.reply.error.empty() && last.rejected.empty() && last.reply.data.size() == 64;
    int64_t first_window = blocks.empty() ? -1 : bench.unwrap_window(block_word(blocks.front(), 0, 0),
                                                                     blocks.front().received);
    int64_t last_window = last_read ? bench.unwrap_window(block_word(last, 0, 0), last.received) : -1;
    uint64_t recorded = (count_stop ? *count_stop / 4 : 0) + (planted(options, "rates_count") ? 1 : 0);
    std::snprintf(text, sizeof text, "STATUS %s, WRITE_COUNT %s units after STOP, %llu steps for windows %lld to "
                  "%lld", hex(last_status).c_str(), count_text(count_stop).c_str(),
                  static_cast<unsigned long long>(recorded), static_cast<long long>(first_window),
                  static_cast<long long>(last_window));
    results.check(stopped && last_read && first_window >= 0 && count_stop && *count_stop % 4 == 0 &&
                  static_cast<int64_t>(recorded) == last_window - first_window + 1 && !(last_status & 0x30),
                  "rates.record_unbroken", last_read || last.name.empty() ? text : last.name + ": " + last.rejected +
                  last.reply.error);

    // ------------------------------------------------------------------------
    // Stale lanes: no commit between a take and the one before it
    // ------------------------------------------------------------------------
    int stale_steps = 0, stale_lane_steps = 0, late_lane_steps = 0;
    std::string missing;
    for (int64_t window = first_window; first_window >= 0 && window <= last_window && missing.empty(); ++window) {
        auto take = take_of(window);
        auto found = take ? std::lower_bound(snapshots.takes.begin(), snapshots.takes.end(), *take)
                          : snapshots.takes.begin();
        if (!take || found == snapshots.takes.begin()) {
            missing = "no snapshot before window " + std::to_string(window);
            continue;
        }
        uint64_t before = *(found - 1);
        bool any = false;
        for (int lane = 0; lane < LANES; ++lane) {
            int64_t held = snapshots.held(lane, *take);
            if (held != snapshots.held(lane, before) || held < 0 || halted_at[lane] <= *take) continue;
            any = true;
            ++stale_lane_steps;

            // the step that missed the take, published after phase 84 by the model
            const auto& steps = bench.expected[lane]->steps;
            size_t next = static_cast<size_t>(held + 1);
            if (next < steps.size() && 4 + steps[next].start_offset + steps[next].cycles > 84) ++late_lane_steps;
        }
        stale_steps += any;
    }
    if (planted(options, "rates_count")) ++stale_steps;
    std::snprintf(text, sizeof text, "STALE_STEPS %s after STOP, %d record steps with a lane that did not commit "
                  "since the take before (%d lane steps, %d of them after a step the model publishes after phase 84)",
                  text_of(stale_stop).c_str(), stale_steps, stale_lane_steps, late_lane_steps);
    results.check(missing.empty() && stale_stop == static_cast<uint32_t>(stale_steps), "rates.stale_steps",
                  missing.empty() ? text : missing);
    bridge_clean(bench, "rates");
}
