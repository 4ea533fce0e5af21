// ============================================================================
// tests_snapshot.cpp  Late steps at the quantity snapshot
// ============================================================================

#include <algorithm>
#include <array>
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
constexpr int NAMING_LANE = 0;
constexpr int LATE_LANE = 2;
const char* const CASE_DIR = "tests/cases/snapshot_late";

// model windows of the case's late steps, and of the run
constexpr int LATE_STEP = 20;
constexpr int RACED_STEP = 30;
constexpr int WINDOWS = 40;

constexpr double SOLVE_PERIOD_PS = 1e6 / 90.0;

// Channel 0 names the step. State 0 of the late lane is read near the start
// and again at the end of the 32 reads, where the next step's rollback can
// come before it.
const std::vector<Channel> CHANNEL_TABLE = {
    {0, 34, true, 0},   {2, 0, true, 0},    {2, 0, true, 16},   {2, 0, true, 32},   {2, 34, true, 0},
    {2, 32, true, 0},   {2, 28, false, 16}, {2, 29, false, 16}, {2, 30, false, 16}, {2, 31, false, 16},
    {2, 0, false, 20},  {2, 0, false, 4},   {2, 1, false, 20},  {2, 16, false, 0},  {2, 13, false, 0},
    {2, 34, true, 8},   {2, 32, true, 12},  {2, 32, true, 20},  {2, 28, true, 0},   {2, 28, true, 16},
    {0, 0, false, 20},  {0, 28, false, 18}, {0, 29, false, 18}, {0, 32, true, 0},   {0, 34, true, 8},
    {6, 0, false, 0},   {2, 0, false, 12},  {2, 0, true, 8},    {2, 0, true, 24},   {2, 0, true, 0},
    {2, 0, true, 16},   {2, 0, true, 32},
};

std::string text_of(const std::optional<uint32_t>& value) { return value ? hex(*value) : "no reply"; }

// ----------------------------------------------------------------------------
// Ports of the quantity snapshot
// ----------------------------------------------------------------------------
// Every value is stamped with the solve clock edge that registers it. A
// commit counts for a take when its stamp comes before the take's, because
// a commit in the snapshot phase counts for the next snapshot.
struct StreamWord {
    uint64_t time;
    int lane;
    int index;
    uint64_t value;
};

struct SnapshotRead {
    uint64_t time;
    int lane;
    int index;
    uint64_t value;
};

class SnapshotPorts {
public:
    bool attach(Bench& bench) {
        for (auto& entry : *bench.context->scopeNameMap()) {
            const VerilatedScope* scope = entry.second;
            if (!scope->varsp()) continue;
            clock_ = scope->varFind("clk");
            phase_ = scope->varFind("solve_phase");
            aligned_ = scope->varFind("solve_aligned");
            valid_ = scope->varFind("quantity_valid");
            index_ = scope->varFind("quantity_index");
            value_ = scope->varFind("quantity_value");
            commit_ = scope->varFind("quantity_commit");
            read_enable_ = scope->varFind("read_enable");
            read_lane_ = scope->varFind("read_lane");
            read_index_ = scope->varFind("read_index");
            read_value_ = scope->varFind("read_value");
            const VerilatedVar* parameter = scope->varFind("SNAPSHOT_PHASE");
            if (clock_ && phase_ && aligned_ && valid_ && index_ && value_ && commit_ && read_enable_ && read_lane_ &&
                read_index_ && read_value_ && parameter) {
                snapshot_phase = static_cast<int>(*static_cast<const uint32_t*>(parameter->datap()));
                return true;
            }
        }
        clock_ = nullptr;
        return false;
    }

    void sample(uint64_t now) {
        if (!clock_) return;
        bool clock = byte(clock_) & 1;
        if (clock && !clock_before_) {
            for (int lane = 0; lane < LANES; ++lane) {
                if (before_.commit[lane]) commits[lane].push_back(now);
                if (before_.valid[lane]) words.push_back({now, lane, before_.index[lane], before_.value[lane]});
            }
            if (before_.aligned && before_.phase == snapshot_phase) takes.push_back(now);

            // a read is answered two cycles after read_enable
            if (pending_[1].lane >= 0) reads.push_back({pending_[1].time, pending_[1].lane, pending_[1].index,
                                                        before_.read_value});
            pending_[1] = pending_[0];
            pending_[0] = before_.read_enable ? SnapshotRead{now, before_.read_lane, before_.read_index, 0}
                                              : SnapshotRead{0, -1, 0, 0};
        }
        clock_before_ = clock;
        before_.phase = byte(phase_) & 0x7F;
        before_.aligned = byte(aligned_) & 1;
        for (int lane = 0; lane < LANES; ++lane) {
            before_.valid[lane] = static_cast<const uint8_t*>(valid_->datap())[lane] & 1;
            before_.index[lane] = static_cast<const uint8_t*>(index_->datap())[lane] & 0x3F;
            before_.value[lane] = static_cast<const uint64_t*>(value_->datap())[lane] & 0xFFFFFFFFFull;
            before_.commit[lane] = static_cast<const uint8_t*>(commit_->datap())[lane] & 1;
        }
        before_.read_enable = byte(read_enable_) & 1;
        before_.read_lane = byte(read_lane_) & 7;
        before_.read_index = byte(read_index_) & 0x3F;
        before_.read_value = *static_cast<const uint64_t*>(read_value_->datap()) & 0xFFFFFFFFFull;
    }

    // commits from step 0 on, once the lane has run
    void keep_from(int lane, uint64_t first_publish) {
        auto& list = commits[lane];
        list.erase(list.begin(), std::upper_bound(list.begin(), list.end(), first_publish));
    }

    // the step a lane holds at a take, -1 before its step 0
    int64_t held(int lane, uint64_t take) const {
        const auto& list = commits[lane];
        return static_cast<int64_t>(std::lower_bound(list.begin(), list.end(), take) - list.begin()) - 1;
    }

    std::optional<uint64_t> commit_of(int lane, int64_t step) const {
        if (step < 0 || step >= static_cast<int64_t>(commits[lane].size())) return std::nullopt;
        return commits[lane][static_cast<size_t>(step)];
    }

    // the take that first holds step k of the naming lane
    std::optional<uint64_t> take_of(int64_t step) const {
        auto commit = commit_of(NAMING_LANE, step);
        if (!commit) return std::nullopt;
        auto found = std::upper_bound(takes.begin(), takes.end(), *commit);
        if (found == takes.end()) return std::nullopt;
        return *found;
    }

    std::optional<uint64_t> take_before(uint64_t time) const {
        auto found = std::lower_bound(takes.begin(), takes.end(), time);
        if (found == takes.begin()) return std::nullopt;
        return *(found - 1);
    }

    std::optional<uint64_t> take_after(uint64_t time) const {
        auto found = std::upper_bound(takes.begin(), takes.end(), time);
        if (found == takes.end()) return std::nullopt;
        return *found;
    }

    bool stale(int lane, uint64_t take) const {
        auto before = take_before(take);
        int64_t step = held(lane, take);
        return before && step >= 0 && step == held(lane, *before);
    }

    std::array<std::vector<uint64_t>, LANES> commits;
    std::vector<uint64_t> takes;
    std::vector<StreamWord> words;
    std::vector<SnapshotRead> reads;
    int snapshot_phase = -1;

private:
    struct Ports {
        int phase = -1;
        bool aligned = false;
        std::array<bool, LANES> valid{};
        std::array<int, LANES> index{};
        std::array<uint64_t, LANES> value{};
        std::array<bool, LANES> commit{};
        bool read_enable = false;
        int read_lane = 0;
        int read_index = 0;
        uint64_t read_value = 0;
    };

    static uint8_t byte(const VerilatedVar* variable) { return *static_cast<const uint8_t*>(variable->datap()); }
    const VerilatedVar* clock_ = nullptr;
    const VerilatedVar* phase_ = nullptr;
    const VerilatedVar* aligned_ = nullptr;
    const VerilatedVar* valid_ = nullptr;
    const VerilatedVar* index_ = nullptr;
    const VerilatedVar* value_ = nullptr;
    const VerilatedVar* commit_ = nullptr;
    const VerilatedVar* read_enable_ = nullptr;
    const VerilatedVar* read_lane_ = nullptr;
    const VerilatedVar* read_index_ = nullptr;
    const VerilatedVar* read_value_ = nullptr;
    bool clock_before_ = false;
    Ports before_;
    std::array<SnapshotRead, 2> pending_{SnapshotRead{0, -1, 0, 0}, SnapshotRead{0, -1, 0, 0}};
};

// ----------------------------------------------------------------------------
// One late step of the late lane and the snapshot that misses it
// ----------------------------------------------------------------------------
struct LateStep {
    bool found = false;
    std::string why;
    uint64_t publish = 0;
    uint64_t take = 0;
    uint64_t next_take = 0;
    int64_t held = -1;
    bool stale = false;
    int state_words = 0;           // state 0 words of the step before its commit
    int state_words_before_take = 0;
    std::vector<uint64_t> state_values;
    uint64_t last_read = 0;        // last read of the late lane in this snapshot
    uint64_t first_next_word = 0;  // first word of the step after it
    int raced_reads = 0;           // reads of the late lane that come after a word of the next step
    std::string raced;
    std::vector<uint64_t> next_values;   // state 0 words of the next step before the last read
};

std::string values_text(const std::vector<uint64_t>& values) {
    std::string text;
    for (auto value : values) text += (text.empty() ? "" : ", ") + hex(value, 9);
    return text;
}

std::string cycles_text(uint64_t later, uint64_t earlier) {
    char text[32];
    double cycles = (static_cast<double>(later) - static_cast<double>(earlier)) / SOLVE_PERIOD_PS;
    std::snprintf(text, sizeof text, "%.0f %s", cycles, cycles > 0.5 && cycles < 1.5 ? "cycle" : "cycles");
    return text;
}

LateStep find_late_step(const Bench& bench, const SnapshotPorts& ports, const LaneRun& run, int step) {
    LateStep late;
    const LaneProbe& probe = bench.probes[run.lane];
    for (auto& published : probe.published)
        if (bench.unwrap_window(published.window, published.time) == run.first_window + step) late.publish = published.time;
    auto commit = ports.commit_of(run.lane, step);
    auto commit_before = ports.commit_of(run.lane, step - 1);
    auto take = late.publish ? ports.take_before(late.publish) : std::nullopt;
    if (!late.publish || !commit || !commit_before || !take) {
        late.why = !late.publish ? "no publish" : !commit ? "no commit" : !commit_before ? "no commit of the step before"
                                                                                         : "no take before the publish";
        return late;
    }
    late.take = *take;
    late.next_take = ports.take_after(late.take).value_or(UINT64_MAX);
    late.held = ports.held(run.lane, late.take);
    late.stale = ports.stale(run.lane, late.take);
    for (auto& word : ports.words) {
        if (word.lane != run.lane) continue;
        if (word.index == 0 && word.time > *commit_before && word.time < *commit) {
            ++late.state_words;
            late.state_words_before_take += word.time < late.take;
            late.state_values.push_back(word.value);
        }
        if (word.time > *commit && !late.first_next_word) late.first_next_word = word.time;
    }
    for (auto& read : ports.reads) {
        if (read.lane != run.lane || read.time <= late.take || read.time >= late.next_take) continue;
        late.last_read = read.time;
        bool after_next = false;
        for (auto& word : ports.words)
            after_next |= word.lane == run.lane && word.index == read.index && word.time > *commit &&
                          word.time < read.time;
        if (after_next) {
            ++late.raced_reads;
            if (late.raced.empty())
                late.raced = "quantity " + std::to_string(read.index) + " read " +
                             cycles_text(read.time, late.take) + " after the take";
        }
    }
    for (auto& word : ports.words)
        if (word.lane == run.lane && word.index == 0 && word.time > *commit && word.time < late.last_read)
            late.next_values.push_back(word.value);
    late.found = true;
    return late;
}

// 32 words of a record step against the model at the step each lane held
// at its take
std::string compare_step(const CaptureReference& reference, const std::vector<uint16_t>& got, int64_t window,
                         int& equal) {
    std::string why;
    auto want = reference.step_words_at(window, why);
    if (!want) return why;
    std::string differences;
    int differing = 0;
    for (int c = 0; c < CHANNELS; ++c) {
        if (got[c] == (*want)[c]) {
            ++equal;
            continue;
        }
        const Channel& channel = CHANNEL_TABLE[c];
        if (++differing <= 6)
            differences += std::string(differences.empty() ? "" : ", ") + "channel " + std::to_string(c) + " (lane " +
                           std::to_string(channel.lane) + " quantity " + std::to_string(channel.quantity) +
                           (channel.bit_field ? " bits from " : " shift ") + std::to_string(channel.amount) + ") " +
                           hex(got[c], 4) + " for " + hex((*want)[c], 4);
    }
    if (!differing) return "";
    return std::to_string(differing) + " of 32 words differ: " + differences;
}


}  // namespace

// ----------------------------------------------------------------------------
// Late steps against the held step, word for word
// ----------------------------------------------------------------------------
void test_snapshot(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!bench.power_up()) return;
    Transaction session = bench.host->open_session();
    if (!results.check(session.answered && session.status == status::OK, "open_session",
                       session.answered ? status::name(session.status) : "no reply"))
        return;
    if (!bench.calibrate(CALIBRATION_LANE)) return;
    measure_load_delay(bench, CALIBRATION_LANE);
    CaptureHost capture(bench);

    SnapshotPorts ports;
    bool attached = ports.attach(bench);
    if (!results.check(attached, "snapshot.ports",
                       attached ? "snapshot phase " + std::to_string(ports.snapshot_phase)
                                : "no public stream, commit and read ports in quantity_snapshot"))
        return;
    bench.kernel->watch([&] {
        ports.sample(bench.kernel->now());
        return false;
    });

    // the naming lane runs the switch image and is never late
    LaneRun naming;
    naming.name = "snapshot.naming";
    naming.lane = NAMING_LANE;
    naming.image = make_switch_image(NAMING_LANE, SwitchImage());
    naming.changes = {{0, 0x00}};

    LaneRun late;
    late.name = "snapshot.late_lane";
    late.lane = LATE_LANE;
    std::string error;
    late.image = read_image(std::string(CASE_DIR) + "/image.txt", LATE_LANE, error);
    if (!late.image.empty()) late.changes = read_gates(std::string(CASE_DIR) + "/gates.txt", error);
    if (!results.check(!late.image.empty() && !late.changes.empty(), "snapshot.case_files", error)) return;
    if (!load_lane(bench, naming) || !load_lane(bench, late)) return;

    uint32_t ready_status = 0;
    bool ready = capture.wait_status([](uint32_t s) { return (s & reg::SDRAM_READY) != 0; }, 300 * US,
                                     &ready_status);
    if (!results.check(ready, "snapshot.sdram_ready", "STATUS " + hex(ready_status))) return;
    bool armed = capture.load_channels(CHANNEL_TABLE) && capture.write(reg::MODE, 1) &&
                 capture.write(reg::CONTROL, reg::ARM);
    if (!results.check(armed, "snapshot.record_armed")) return;
    if (!start_lane(bench, naming) || !start_lane(bench, late)) return;

    run_windows(bench, late, WINDOWS);
    capture.write(reg::CONTROL, reg::STOP);
    uint32_t last_status = 0;
    bool stopped = capture.wait_status([](uint32_t s) { return (s & 3) == reg::STOPPED && !(s & reg::CHUNK_WAITS); },
                                       40 * US, &last_status);
    auto count = capture.write_count();
    auto stale_steps = capture.read(reg::STALE_STEPS);
    results.check(stopped && count && *count % 4 == 0 && *count > 0, "snapshot.record_stopped",
                  "STATUS " + hex(last_status) + ", WRITE_COUNT " + (count ? std::to_string(*count) : "no reply"));
    if (!stopped || !count || *count == 0) return;
    CapturedBlock block = capture.read_block("record", 0, static_cast<uint32_t>(*count), *count);
    bool read = block.rejected.empty() && block.reply.error.empty() && block.reply.data.size() == 16 * *count;
    if (!results.check(read, "snapshot.record_read", block.rejected + block.reply.error)) return;

    finish_lane(bench, naming, naming.name);
    finish_lane(bench, late, late.name);
    for (auto* run : {&naming, &late}) ports.keep_from(run->lane, run->published_at);

    // ------------------------------------------------------------------------
    // The two late steps and their snapshots
    // ------------------------------------------------------------------------
    LateStep late_step = find_late_step(bench, ports, late, LATE_STEP);
    LateStep raced_step = find_late_step(bench, ports, late, RACED_STEP);

    std::string text = late_step.found
        ? "step " + std::to_string(LATE_STEP) + " published " + cycles_text(late_step.publish, late_step.take) +
              " after the take, which holds step " + std::to_string(late_step.held) + (late_step.stale ? " (stale)" : "") +
              "; state 0 sent " + std::to_string(late_step.state_words) + " times before the commit (" +
              std::to_string(late_step.state_words_before_take) + " before the take): " + values_text(late_step.state_values) +
              "; the next step's first word " + cycles_text(late_step.first_next_word, late_step.last_read) +
              " after the last read"
        : late_step.why;
    results.check(late_step.found && late_step.publish > late_step.take && late_step.held == LATE_STEP - 1 &&
                  late_step.stale && late_step.state_words >= 2 && late_step.first_next_word > late_step.last_read,
                  "snapshot.late_step.state_sent_twice", text);

    text = raced_step.found
        ? "step " + std::to_string(RACED_STEP) + " published " + cycles_text(raced_step.publish, raced_step.take) +
              " after the take, which holds step " + std::to_string(raced_step.held) + (raced_step.stale ? " (stale)" : "") +
              "; " + std::to_string(raced_step.raced_reads) + " reads of lane " + std::to_string(LATE_LANE) +
              " after a word of the next step" + (raced_step.raced.empty() ? "" : ", first " + raced_step.raced) +
              "; state 0 of the step " + values_text(raced_step.state_values) + ", of the next step " +
              (raced_step.next_values.empty() ? "not sent" : values_text(raced_step.next_values)) +
              "; the next step's first word " + cycles_text(raced_step.first_next_word, raced_step.take) +
              " and the last read " + cycles_text(raced_step.last_read, raced_step.take) +
              " after the take"
        : raced_step.why;
    results.check(raced_step.found && raced_step.publish > raced_step.take && raced_step.held == RACED_STEP - 1 &&
                  raced_step.stale && raced_step.raced_reads > 0, "snapshot.next_step.word_before_read", text);

    // ------------------------------------------------------------------------
    // Every record step against the held steps
    // ------------------------------------------------------------------------
    CaptureReference reference(bench, CHANNEL_TABLE);
    reference.add(&naming);
    reference.add(&late);
    const bool plant = planted(options, "snapshot_word");
    reference.step_of = [&](int lane, int64_t global_window) -> std::optional<int64_t> {
        auto take = ports.take_of(global_window - naming.first_window);
        if (!take) return std::nullopt;
        return ports.held(lane, *take) - (lane == LATE_LANE && plant ? 1 : 0);
    };

    int steps = 0, equal = 0, stale_record_steps = 0;
    std::string other, late_words = "no record step of the take", raced_words = late_words;
    for (uint32_t s = 0; s < *count / 4; ++s) {
        std::vector<uint16_t> got(CHANNELS);
        for (int c = 0; c < CHANNELS; ++c) got[c] = block_word(block, s, c);
        int64_t window = bench.unwrap_window(got[0]);
        int64_t step = window - naming.first_window;
        auto take = ports.take_of(step);
        int64_t late_held = take ? ports.held(LATE_LANE, *take) : -1;

        if (!take) continue;
        bool stale = false;
        for (int lane : {NAMING_LANE, LATE_LANE}) stale |= ports.stale(lane, *take);
        stale_record_steps += stale;

        // steps before both lanes hold a step of their own are not compared
        if (late_held < 1 || step < 1) continue;
        int words = 0;
        std::string outcome = compare_step(reference, got, window, words);
        std::string where = "record step " + std::to_string(s) + " (window " + std::to_string(window) +
                            ", lane " + std::to_string(LATE_LANE) + " at step " + std::to_string(late_held) + ")";
        if (late_step.found && *take == late_step.take) {
            late_words = outcome.empty() ? "" : where + ": " + outcome;
        } else if (raced_step.found && *take == raced_step.take) {
            raced_words = outcome.empty() ? "" : where + ": " + outcome;
        } else {
            ++steps;
            equal += words;
            if (!outcome.empty() && other.empty()) other = where + ": " + outcome;
        }
    }

    // the 36-bit state 0 read at each take, beside the value held
    auto state_read = [&](const LateStep& step) {
        std::string text;
        for (auto& read : ports.reads)
            if (read.lane == LATE_LANE && read.index == 0 && read.time > step.take && read.time < step.next_take) {
                text += (text.empty() ? "; state 0 read " : ", ") + hex(read.value, 9) + " at " +
                        cycles_text(read.time, step.take);
            }
        const ExpectedLane* model = bench.expected[LATE_LANE].get();
        if (model && step.held >= 0 && static_cast<size_t>(step.held) < model->steps.size())
            text += ", held step " + hex(static_cast<uint64_t>(model->steps[step.held].state[0]) & 0xFFFFFFFFFull, 9);
        return text;
    };
    results.check(late_step.found && late_words.empty(), "snapshot.late_step.held_step_words",
                  late_words.empty() ? "32 words equal to step " + std::to_string(late_step.held)
                                     : late_words + state_read(late_step));
    results.check(raced_step.found && raced_words.empty(), "snapshot.next_step.held_step_words",
                  raced_words.empty() ? "32 words equal to step " + std::to_string(raced_step.held)
                                      : raced_words + state_read(raced_step));
    char figures[160];
    std::snprintf(figures, sizeof figures, "%d other record steps, %d words equal to the held steps", steps, equal);
    results.check(other.empty() && steps > 0, "snapshot.other_steps.held_step_words", other.empty() ? figures : other);
    results.check(stale_steps == static_cast<uint32_t>(stale_record_steps), "snapshot.stale_steps",
                  "STALE_STEPS " + text_of(stale_steps) + ", " + std::to_string(stale_record_steps) +
                  " compared record steps with a lane that did not commit since the take before");
    bridge_clean(bench, "snapshot");
}
