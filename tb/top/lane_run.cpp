// ============================================================================
// lane_run.cpp  Running a case on a lane and checking it against the model
// ============================================================================

#include "lane_run.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <stdexcept>

#include "directed_image.h"
#include "tests.h"

namespace {

constexpr uint32_t OUTPUT_LATE = 0x88;
constexpr uint32_t LEG_PAIRS = 0x80;
constexpr int EARLIEST_START_PHASE = 4;
constexpr int LAST_VALID_PHASE = 84;

std::string window_text(int64_t window) { return "window " + std::to_string(window); }

// output_valid after phase 84 misses the snapshot of phase 85
bool published_late(const grassbird::StepResult& step) {
    return EARLIEST_START_PHASE + step.start_offset + step.cycles > LAST_VALID_PHASE;
}

uint32_t leg_pairs(const std::vector<grassbird::Leg>& legs) {
    uint32_t pairs = 0;
    for (size_t p = 0; p < legs.size() && p < 4; ++p)
        pairs |= (static_cast<uint32_t>(legs[p].first & 7) << (8 * p)) |
                 (static_cast<uint32_t>(legs[p].second & 7) << (8 * p + 4));
    return pairs;
}

bool image_has_legs(const LaneRun& run) {
    for (auto& write : run.image)
        if (write.address == address::source(run.lane, LEG_PAIRS)) return true;
    return false;
}

bool memory_word(uint32_t address_value) {
    return (address_value >> 24) != 0x18 && (address_value & 0xFFFFFF) >= lane_register::COEFF;
}

}  // namespace

std::vector<GateChange> delay_changes(const std::vector<GateChange>& changes, int windows) {
    std::vector<GateChange> delayed;
    for (auto& change : changes) {
        uint64_t time = change.time_ps == 0 ? 0 : change.time_ps + static_cast<uint64_t>(windows) * US;
        delayed.push_back({time, change.vector});
    }
    return delayed;
}

bool read_case(const Options& options, const std::string& name, int lane, LaneRun& run, std::string& error) {
    std::string dir = options.cases + "/" + name;
    run.name = name;
    run.lane = lane;
    run.image = read_image(dir + "/image.txt", lane, error);
    if (run.image.empty()) return false;
    auto changes = read_gates(dir + "/gates.txt", error);
    if (changes.empty()) return false;
    run.changes = delay_changes(changes, GATE_DELAY_WINDOWS);
    try {
        run.legs = grassbird::read_legs(dir + "/meta.json");
    } catch (const std::exception& failure) {
        error = failure.what();
        return false;
    }
    return true;
}

bool load_lane(Bench& bench, LaneRun& run) {
    bench.expected[run.lane] = std::make_unique<ExpectedLane>();
    bench.expected[run.lane]->legs = run.legs;
    std::string error;
    uint64_t duration = 0;
    bool ok = bench.load(run.lane, run.image, !bench.options.full_load, error, &duration);

    // LEG_PAIRS is not part of the image, so the loader writes it from the
    // legs of the case before RUN
    if (ok && !image_has_legs(run) && !run.legs.empty()) {
        Transaction legs = bench.write(address::source(run.lane, LEG_PAIRS), leg_pairs(run.legs));
        ok = legs.answered && legs.status == status::OK;
        if (!ok) error = "LEG_PAIRS write " + std::string(legs.answered ? status::name(legs.status) : "not answered");
    }
    char text[128];
    std::snprintf(text, sizeof text, "%zu image lines in %.1f us of simulated time%s", run.image.size(),
                  duration / 1e6, bench.options.full_load ? "" : ", zero memory words skipped");
    bench.results.check(ok, run.name + ".load", ok ? text : error);
    return ok;
}

// The lane memories start at zero and keep their words through a halt, so
// after the first load they hold the first image. The reload writes every
// register word and every memory word where the second image differs from
// that, zeros included, which leaves the memories as a write of every word
// would. With --full-load it writes every word. LEG_PAIRS is written even
// when it is zero, because the first network may have set it.
bool reload_lane(Bench& bench, const LaneRun& before, LaneRun& run, const std::string& tag) {
    std::map<uint32_t, uint32_t> held;
    for (auto& write : before.image)
        if (memory_word(write.address)) held[write.address] = write.data;

    std::vector<ImageWrite> writes;
    size_t skipped = 0;
    for (auto& write : run.image) {
        auto found = held.find(write.address);
        bool unchanged = write.data == (found == held.end() ? 0u : found->second);
        bool skip = memory_word(write.address) && unchanged && !bench.options.full_load;
        if (planted(bench.options, "reload_zeros") && memory_word(write.address) && write.data == 0) skip = true;
        if (skip) ++skipped;
        else writes.push_back(write);
    }
    if (!image_has_legs(run)) writes.push_back({address::source(run.lane, LEG_PAIRS), leg_pairs(run.legs)});

    // the device takes the writes, and a fresh model lane the whole image
    bench.expected[run.lane].reset();
    std::string error;
    uint64_t duration = 0;
    bool ok = bench.load(run.lane, writes, false, error, &duration);
    auto fresh = std::make_unique<ExpectedLane>();
    fresh->legs = run.legs;
    for (auto& write : run.image) fresh->mirror(write.address, write.data);
    if (!image_has_legs(run)) fresh->mirror(address::source(run.lane, LEG_PAIRS), leg_pairs(run.legs));
    bench.expected[run.lane] = std::move(fresh);

    char text[160];
    std::snprintf(text, sizeof text, "%zu writes over %s in %.1f us of simulated time, %zu memory words left as they were",
                  writes.size(), before.name.c_str(), duration / 1e6, skipped);
    bench.results.check(ok, tag + ".load", ok ? text : error);
    return ok;
}

bool start_lane(Bench& bench, LaneRun& run) {
    LaneProbe& probe = bench.probes[run.lane];
    bench.gates->set(run.lane, run.changes.front().vector);
    Transaction late = bench.host->read(address::source(run.lane, OUTPUT_LATE));
    if (!bench.results.check(late.answered && late.status == status::OK, run.name + ".output_late_read",
                             late.answered ? status::name(late.status) : "no reply"))
        return false;
    run.output_late_before = late.data;
    bench.kernel->run_for(2 * US);
    size_t published = probe.published.size();

    Transaction start = bench.write(address::lane(run.lane, lane_register::CONTROL),
                                    lane_register::RUN | lane_register::FAULT_CLEAR | lane_register::COUNTER_CLEAR);
    if (!bench.results.check(start.answered && start.status == status::OK, run.name + ".run",
                             start.answered ? status::name(start.status) : "no reply"))
        return false;

    // window 0 is the first window the lane publishes after RUN
    bool seen = bench.kernel->run_until([&] { return probe.published.size() > published; }, 4 * US);
    if (!bench.results.check(probe.found && seen, run.name + ".first_step",
                             !probe.found ? "no probe on the output port of lane " + std::to_string(run.lane)
                                          : seen ? "" : "no step published within 4 us of RUN"))
        return false;
    const PublishedStep& first = probe.published[published];
    run.first_window = bench.unwrap_window(first.window, first.time);
    run.published_at = first.time;

    // the delayed waveform must start after now
    uint64_t earliest = UINT64_MAX;
    for (auto& change : run.changes)
        if (change.time_ps) {
            earliest = bench.time_base.sample_time(run.first_window * 150 + case_sample(change.time_ps));
            break;
        }
    bool in_time = earliest > bench.kernel->now() + 100 * NS;
    if (!bench.results.check(in_time, run.name + ".gates_in_time",
                             in_time ? "" : "first gate edge due before it can be driven"))
        return false;
    bench.gates->play(run.lane, run.changes, bench.time_base, run.first_window);
    return true;
}

bool measure_load_delay(Bench& bench, int lane) {
    LaneRun run;
    run.name = "load_delay";
    run.lane = lane;
    run.image = make_switch_image(lane, SwitchImage());
    run.changes = {{0, 0x00}};
    if (!load_lane(bench, run) || !start_lane(bench, run)) return false;
    bench.expected[lane].reset();

    int64_t window = bench.time_base.sample_at(bench.kernel->now()) / 150 + 2;
    bench.gates->set_at(bench.time_base.sample_time(window * 150) - static_cast<uint64_t>(SAMPLE_PERIOD_PS / 2), lane,
                        0x01);
    uint64_t window_end = bench.time_base.sample_time((window + 1) * 150);
    size_t seen = bench.dac->loads.size();
    const LoadPulse* shown = nullptr;
    bench.kernel->run_until([&] {
        for (size_t k = seen; k < bench.dac->loads.size(); ++k)
            if (bench.dac->loads[k].words[4 * lane] == 0xFFFF) {
                shown = &bench.dac->loads[k];
                return true;
            }
        return false;
    }, 8 * US);
    if (!bench.results.check(shown && shown->time > window_end, "load_delay.measured",
                             shown ? "" : "a gate edge on lane " + std::to_string(lane) + " never reached its DAC"))
        return false;
    bench.load_delay = static_cast<int64_t>(shown->time - window_end);
    char text[96];
    std::snprintf(text, sizeof text, "the load pulse of a window comes %.3f us after the window ends",
                  bench.load_delay / 1e6);
    bench.results.note(text);
    return true;
}

void run_windows(Bench& bench, const LaneRun& run, int windows) {
    uint64_t end = bench.time_base.sample_time((run.first_window + windows + 3) * 150);
    if (end > bench.kernel->now()) bench.kernel->run_for(end - bench.kernel->now());
}

LaneOutcome finish_lane(Bench& bench, LaneRun& run, const std::string& tag) {
    LaneOutcome result;
    Results& results = bench.results;
    const Options& options = bench.options;
    const std::string name = tag;
    ExpectedLane& expected = *bench.expected[run.lane];
    LaneProbe& probe = bench.probes[run.lane];

    // halt without telling the model, then count the steps taken
    Transaction halt = bench.host->write(address::lane(run.lane, lane_register::CONTROL), 0);
    bench.kernel->run_for(3 * US);
    Transaction steps = bench.host->read(address::lane(run.lane, lane_register::COUNTERS));
    if (!results.check(halt.answered && halt.status == status::OK && steps.answered && steps.status == status::OK,
                       name + ".halt", halt.answered && steps.answered ? "" : "halt or STEPS read not answered"))
        return result;
    run.steps = static_cast<int>(steps.data);

    // the start offset of every step by the rule, which start_delay must equal
    std::vector<int> offsets(static_cast<size_t>(std::max(run.steps, 0)), 0);
    {
        std::map<int64_t, const StepStart*> start_of;
        for (auto& start : probe.starts) start_of[bench.unwrap_window(start.window, start.time)] = &start;
        std::map<int, int> histogram;
        std::string detail;
        for (int k = 0; k < run.steps; ++k) {
            auto found = start_of.find(run.first_window + k);
            if (found == start_of.end() || found->second->phase < 0) {
                if (detail.empty())
                    detail = window_text(k) + (found == start_of.end() ? ": no source answer" : ": no solve phase");
                continue;
            }
            offsets[k] = start_offset(found->second->phase, found->second->aligned);
            ++histogram[offsets[k]];
            if (detail.empty() && found->second->delay != offsets[k])
                detail = window_text(k) + ": start_delay " + std::to_string(found->second->delay) + " in solve phase " +
                         std::to_string(found->second->phase) + ", expected " + std::to_string(offsets[k]);
        }
        results.check(detail.empty(), name + ".step_starts", detail);
        std::string table;
        for (auto& entry : histogram) table += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
        results.note(name + ": start offsets (offset:steps)" + table);
    }
    expected.run_case(run.changes, run.steps, offsets);
    int windows = static_cast<int>(expected.steps.size());
    if (!results.check(windows == run.steps && windows > 0, name + ".model_ran",
                       "model stepped " + std::to_string(windows) + " of " + std::to_string(run.steps) +
                       " windows"))
        return result;

    // events per step
    std::map<int, int> histogram;
    int retries = 0, cuts = 0;
    for (auto& step : expected.steps) {
        ++histogram[step.events];
        retries += step.retries;
        cuts += step.cut != grassbird::kCutNone;
    }
    std::string table;
    for (auto& entry : histogram) table += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
    results.note(name + ": " + std::to_string(windows) + " steps, events per step (events:steps)" + table +
                 ", " + std::to_string(retries) + " retries, " + std::to_string(cuts) + " cuts");

    // sampler records, split into windows by their tokens
    {
        std::map<int64_t, std::vector<uint32_t>> actual;
        std::vector<uint32_t> pending;
        for (auto& record : probe.records) {
            if (record.word & 0x20000) {
                actual[bench.unwrap_window(static_cast<uint16_t>(record.word), record.time)] = pending;
                pending.clear();
            } else {
                pending.push_back(record.word);
            }
        }
        std::string detail;
        for (int k = 0; k < windows && detail.empty(); ++k) {
            std::vector<uint32_t> want;
            for (auto& record : expected.records[k]) want.push_back(grassbird::encode_record(record));
            if (k == windows / 2 && planted(options, "record")) want.push_back(0x00100);
            auto found = actual.find(run.first_window + k);
            if (found == actual.end()) detail = window_text(k) + ": no token";
            else if (found->second != want) {
                detail = window_text(k) + ": records";
                for (auto w : found->second) detail += " " + hex(w, 5);
                detail += ", expected";
                for (auto w : want) detail += " " + hex(w, 5);
            }
        }
        results.check(detail.empty(), name + ".sampler_records", detail);
    }

    // published outputs at the lane port
    {
        std::map<int64_t, const PublishedStep*> actual;
        for (auto& step : probe.published) actual[bench.unwrap_window(step.window, step.time)] = &step;
        std::string detail;
        for (int k = 0; k < windows && detail.empty(); ++k) {
            auto found = actual.find(run.first_window + k);
            if (found == actual.end()) {
                detail = window_text(k) + ": not published";
                continue;
            }
            for (int o = 0; o < 4 && detail.empty(); ++o) {
                int32_t want = static_cast<int32_t>(expected.steps[k].output[o] >> 18);
                if (k == windows / 2 && o == 0 && planted(options, "output")) want ^= 1;
                if (found->second->value[o] != want)
                    detail = window_text(k) + " output " + std::to_string(o) + ": " +
                             std::to_string(found->second->value[o]) + ", expected " + std::to_string(want);
            }
        }
        results.check(detail.empty(), name + ".published_outputs", detail);
    }

    // DAC words at the pins, every channel of the lane in every window
    {
        // A step published after the snapshot leaves the outputs of the step
        // before it in the snapshot, as the output crossing specifies.
        auto channels = grassbird::default_dac_channels();
        std::vector<std::array<uint16_t, 4>> want(windows);
        int late_windows = 0;
        for (int k = 0; k < windows; ++k) {
            int shown = k > 0 && published_late(expected.steps[k]) ? k - 1 : k;
            late_windows += shown != k;
            for (int o = 0; o < 4; ++o) {
                auto& channel = channels[4 * run.lane + o];
                want[k][o] = grassbird::dac_word(expected.steps[shown].output[channel.output], channel.gain,
                                                 channel.offset);
            }
        }
        if (late_windows)
            results.note(name + ": windows whose step was published after the snapshot, showing the step before: " +
                         std::to_string(late_windows));
        if (planted(options, "dac")) want[windows / 2][0] ^= 0x0001;

        // the load pulse of window 0 comes load_delay after it ends; without
        // that figure the offset with the fewest differences is taken
        auto& loads = bench.dac->loads;
        size_t first = 0;
        int offsets = 4;
        if (bench.load_delay >= 0) {
            uint64_t due = bench.time_base.sample_time((run.first_window + 1) * 150) + bench.load_delay - 1 * NS;
            while (first < loads.size() && loads[first].time < due) ++first;
            offsets = 1;
        } else {
            while (first < loads.size() && loads[first].time < run.published_at) ++first;
        }
        int best_offset = -1, best_mismatches = windows * 4 + 1;
        for (int offset = 0; offset < offsets; ++offset) {
            int mismatches = 0;
            for (int k = 0; k < windows; ++k) {
                size_t index = first + offset + k;
                if (index >= loads.size()) {
                    mismatches += 4;
                    continue;
                }
                for (int o = 0; o < 4; ++o) mismatches += loads[index].words[4 * run.lane + o] != want[k][o];
            }
            if (mismatches < best_mismatches) {
                best_mismatches = mismatches;
                best_offset = offset;
            }
        }
        std::string detail;
        for (int k = 0; k < windows && detail.empty(); ++k) {
            size_t index = first + best_offset + k;
            if (index >= loads.size()) {
                detail = window_text(k) + ": no load pulse";
                break;
            }
            for (int o = 0; o < 4 && detail.empty(); ++o) {
                uint16_t got = loads[index].words[4 * run.lane + o];
                if (got != want[k][o])
                    detail = window_text(k) + " channel " + std::to_string(4 * run.lane + o) + ": " +
                             hex(got, 4) + ", expected " + hex(want[k][o], 4);
            }
        }
        if (!detail.empty()) detail += " (" + std::to_string(best_mismatches) + " words differ)";
        // every differing word with the step's cycles and port times
        std::map<int64_t, uint64_t> publish_time, pop_time;
        if (options.verbose) {
            for (auto& step : probe.published) publish_time[bench.unwrap_window(step.window, step.time)] = step.time;
            for (auto& record : probe.records)
                if (record.word & 0x20000)
                    pop_time[bench.unwrap_window(static_cast<uint16_t>(record.word), record.time)] = record.time;
        }
        for (int k = 0; k < windows && options.verbose; ++k) {
            size_t index = first + best_offset + k;
            if (index >= loads.size()) break;
            for (int o = 0; o < 4; ++o)
                if (loads[index].words[4 * run.lane + o] != want[k][o]) {
                    auto& step = expected.steps[k];
                    double window_end = static_cast<double>(
                        bench.time_base.sample_time((run.first_window + k + 1) * 150));
                    std::printf("%s window %d channel %d: %04x, expected %04x, previous %04x, model cycles %d "
                                "start offset %d events %d retries %d cut %d, token popped %.1f ns and step "
                                "published %.1f ns after the window end\n",
                                name.c_str(), k, 4 * run.lane + o, loads[index].words[4 * run.lane + o],
                                want[k][o], k ? want[k - 1][o] : 0, step.cycles, step.start_offset, step.events,
                                step.retries, static_cast<int>(step.cut),
                                (static_cast<double>(pop_time[run.first_window + k]) - window_end) / 1e3,
                                (static_cast<double>(publish_time[run.first_window + k]) - window_end) / 1e3);
                }
        }
        results.check(detail.empty(), name + ".dac_words", detail);
        if (detail.empty() && first + best_offset < loads.size()) {
            uint64_t window_end = bench.time_base.sample_time((run.first_window + 1) * 150);
            char text[128];
            std::snprintf(text, sizeof text, "%d windows x 4 channels bit-exact, load pulse %.3f us after its window ends",
                          windows, (static_cast<double>(loads[first + best_offset].time) - window_end) / 1e6);
            results.note(name + ": " + text);
        }
    }

    // counters and status after the halt
    auto counters = bench.read_counters(run.lane);
    if (results.check(counters.has_value(), name + ".counters_read", counters ? "" : "a counter read was refused")) {
        result.counters = *counters;
        std::string detail;
        for (int c = 0; c < grassbird::kCounterCount; ++c) {
            uint32_t want = expected.lane.counter(static_cast<grassbird::Counter>(c));
            if (c == grassbird::kEvents && planted(options, "counter")) ++want;
            if ((*counters)[c] != want && detail.size() < 300)
                detail += std::string(detail.empty() ? "" : ", ") + grassbird::kCounterNames[c] + " " +
                          std::to_string((*counters)[c]) + " expected " + std::to_string(want);
        }
        results.check(detail.empty(), name + ".counters", detail);
        char text[160];
        std::snprintf(text, sizeof text, "%s: STEPS %u EVENTS %u GATE %u DIODE %u RETRIES %u CUTS %u/%u/%u",
                      name.c_str(), (*counters)[grassbird::kSteps], (*counters)[grassbird::kEvents],
                      (*counters)[grassbird::kGateEvents], (*counters)[grassbird::kDiodeEvents],
                      (*counters)[grassbird::kRetries], (*counters)[grassbird::kCutFourth],
                      (*counters)[grassbird::kCutRetry], (*counters)[grassbird::kCutCycles]);
        results.note(text);
    }

    // OUTPUT_LATE counts a late step only when the step before it was
    // published in its own window
    {
        uint32_t want = 0;
        for (size_t k = 1; k < expected.steps.size(); ++k)
            want += published_late(expected.steps[k]) && !published_late(expected.steps[k - 1]);
        if (planted(options, "output_late")) ++want;
        Transaction late = bench.host->read(address::source(run.lane, OUTPUT_LATE));
        uint32_t counted = late.data - run.output_late_before;
        results.check(late.answered && late.status == status::OK && counted == want, name + ".output_late",
                      "OUTPUT_LATE " + std::to_string(run.output_late_before) + " to " + std::to_string(late.data) +
                          ", expected " + std::to_string(want) + " more");
    }

    Transaction lane_status = bench.host->read(address::lane(run.lane, lane_register::STATUS));
    Transaction vector = bench.host->read(address::lane(run.lane, lane_register::SWITCH_VECTOR));
    uint32_t want_status = (expected.lane.fault() ? 2u : 0u) | (static_cast<uint32_t>(expected.lane.fault_cause()) << 8);
    uint32_t want_vector = expected.lane.vector() | (static_cast<uint32_t>(expected.lane.set()) << 16);
    results.check(lane_status.answered && (lane_status.data & 0xFF03) == want_status, name + ".status",
                  "STATUS " + hex(lane_status.data) + ", expected fault and cause " + hex(want_status));
    results.check(vector.answered && (vector.data & 0x1F0FFF) == want_vector, name + ".switch_vector",
                  "SWITCH_VECTOR " + hex(vector.data) + ", expected " + hex(want_vector));
    result.read = counters.has_value() && lane_status.answered && vector.answered;
    result.status = lane_status.data;
    result.vector = vector.data;
    return result;
}
