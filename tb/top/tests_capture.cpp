// ============================================================================
// tests_capture.cpp  Capture, SDRAM ring and block readout at the top level
// ============================================================================

#include <algorithm>
#include <cstdio>

#include "capture_host.h"
#include "directed_image.h"
#include "lane_run.h"
#include "tests.h"

#include "verilated_syms.h"

namespace {

namespace reg = capture_register;

constexpr int CALIBRATION_LANE = 5;
const char* const NETWORKS[] = {"buck_dcm", "inverter_rl", "bridge_rc"};

// Lane quantities of three running lanes in every format, and channels that
// must read zero (a monitor number never sent, numbers not stored, lane 6).
const std::vector<Channel> CHANNEL_TABLE = {
    {0, 34, true, 0},   {0, 32, true, 0},   {0, 28, false, 20}, {0, 29, false, 20}, {0, 30, false, 20},
    {0, 31, false, 20}, {0, 0, false, 20},  {0, 1, false, 20},  {0, 0, false, 4},   {0, 0, true, 20},
    {0, 1, true, 0},    {1, 34, true, 0},   {1, 32, true, 0},   {1, 32, true, 12},  {1, 28, false, 18},
    {1, 29, false, 18}, {1, 30, false, 18}, {1, 31, false, 18}, {1, 0, false, 20},  {1, 1, false, 20},
    {1, 16, false, 0},  {1, 13, false, 0},  {2, 34, true, 0},   {2, 0, false, 20},  {2, 1, false, 20},
    {2, 28, false, 20}, {2, 32, true, 0},   {6, 0, false, 0},   {0, 40, false, 0},  {1, 2, false, 20},
    {2, 29, false, 16}, {1, 30, true, 8},
};
constexpr int STATE_CHANNEL = 6;   // lane 0 state 0, scaled by 2^-20

// the buck's gate waveform starts 211 us into its case, and its states are
// zero until then
constexpr uint64_t GATES_START = 220 * US;

std::string outcome(const Transaction& t) {
    if (!t.answered) return "no reply after " + std::to_string(t.attempts) + " attempts";
    return std::string(status::name(t.status)) + " after " + std::to_string(t.attempts) + " attempts";
}

std::string text_of(const std::optional<uint32_t>& value) { return value ? hex(*value) : "no reply"; }

bool open_capture_bench(Bench& bench) {
    if (!bench.power_up()) return false;
    Transaction session = bench.host->open_session();
    if (!bench.results.check(session.answered && session.status == status::OK, "open_session",
                             session.answered ? status::name(session.status) : "no reply"))
        return false;
    if (!bench.calibrate(CALIBRATION_LANE)) return false;
    measure_load_delay(bench, CALIBRATION_LANE);
    return true;
}

// Every lane is loaded before the first one runs, so that no lane runs
// through a long load of another.
bool start_cases(Bench& bench, std::vector<LaneRun>& runs) {
    for (size_t lane = 0; lane < runs.size(); ++lane) {
        std::string error;
        bool ok = read_case(bench.options, NETWORKS[lane], static_cast<int>(lane), runs[lane], error);
        bench.results.check(ok, std::string(NETWORKS[lane]) + ".case_files", error);
        if (!ok || !load_lane(bench, runs[lane])) return false;
    }

    // A full load takes tens of milliseconds, so the time base is measured
    // again to keep window numbers within half the 16-bit range of it.
    if (bench.options.full_load && !bench.calibrate(CALIBRATION_LANE)) return false;
    for (auto& run : runs)
        if (!start_lane(bench, run)) return false;
    return true;
}

// ready rises 20,059 mem cycles after the reset release
bool wait_sdram_ready(Bench& bench, CaptureHost& capture, const std::string& name, int bias) {
    uint64_t start = bench.kernel->now();
    uint32_t last = 0;
    bool ready = capture.wait_status([](uint32_t s) { return (s & reg::SDRAM_READY) != 0; }, 300 * US, &last);
    char text[96];
    std::snprintf(text, sizeof text, "STATUS %s, waited %.1f us", hex(last).c_str(),
                  (bench.kernel->now() - start) / 1e6);
    bench.results.check(ready && (last & (reg::SDRAM_READY << bias)), name, text);
    return ready;
}

bool stopped_and_written(uint32_t s) { return (s & 3) == reg::STOPPED && !(s & reg::CHUNK_WAITS); }

// Checks every word of the block against the lane models, after the lanes
// have been halted and the models run.
void check_words(Bench& bench, const CaptureReference& reference, const CapturedBlock& block,
                 const std::string& name) {
    int steps = 0, words = 0;
    std::string detail = block.reply.error.empty() ? reference.compare(block, steps, words) : block.reply.error;
    char text[96];
    std::snprintf(text, sizeof text, "%d steps, %d words equal to the lane models", steps, words);
    bench.results.check(detail.empty() && steps > 0, name, detail.empty() ? text : detail);
}

void planted_reference(const Options& options, std::vector<Channel>& channels) {
    // the window word expected from bit 1 on
    if (planted(options, "capture_word")) channels[0].amount = 1;
}

}  // namespace

// ----------------------------------------------------------------------------
// Records, triggers and block readout against the lane models
// ----------------------------------------------------------------------------
void test_capture(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!open_capture_bench(bench)) return;
    CaptureHost capture(bench);

    std::vector<LaneRun> runs(3);
    if (!start_cases(bench, runs)) return;
    const int bias = planted(options, "capture_registers") ? 1 : 0;
    auto known_as = [bias](std::optional<uint64_t> count) { return bias ? 0 : count.value_or(0); };
    if (!wait_sdram_ready(bench, capture, "capture.sdram_ready", bias)) return;
    bench.kernel->run_for(GATES_START);

    // channel table, written and read back
    bool loaded = capture.load_channels(CHANNEL_TABLE);
    std::string detail;
    for (int c = 0; c < CHANNELS && detail.empty(); ++c) {
        auto value = capture.read(reg::channel(c));
        if (!value || *value != CHANNEL_TABLE[c].setting() + bias)
            detail = "channel " + std::to_string(c) + " reads " + text_of(value) + ", written " +
                     hex(CHANNEL_TABLE[c].setting());
    }
    results.check(loaded && detail.empty(), "capture.channel_table", detail);

    // ------------------------------------------------------------------------
    // Record 1: single shot, FORCE before the pre-trigger steps are written
    // ------------------------------------------------------------------------
    const uint32_t pre1 = 8, post1 = 23;
    capture.write(reg::MODE, 0);
    capture.write(reg::PRE_TRIGGER, pre1);
    capture.write(reg::POST_TRIGGER, post1);
    capture.write(reg::TRIGGER_SOURCE, 0);
    bool armed = capture.write(reg::CONTROL, reg::ARM);
    bool forced = capture.write(reg::CONTROL, reg::FORCE);
    auto state = capture.status();
    results.check(armed && forced && state && ((*state & 3) == reg::ARMED + bias), "capture.force.armed",
                  "STATUS " + text_of(state) + " after ARM and FORCE");
    uint32_t last = 0;
    bool stopped = capture.wait_status(stopped_and_written, 100 * US, &last);
    auto record1 = capture.read(reg::RECORD);
    auto position1 = capture.read(reg::TRIGGER_POSITION);
    auto trigger_window1 = capture.read(reg::TRIGGER_WINDOW);
    auto count1 = capture.write_count();
    uint64_t length1 = 4ull * (pre1 + 1 + post1);
    results.check(stopped && record1 == 1u + bias && position1 == 4 * pre1 && count1 == length1,
                  "capture.force.single_shot_length",
                  "STATUS " + hex(last) + ", RECORD " + text_of(record1) + ", TRIGGER_POSITION " + text_of(position1) +
                  " (expected " + std::to_string(4 * pre1) + "), WRITE_COUNT " +
                  (count1 ? std::to_string(*count1) : std::string("no reply")) + " (expected " +
                  std::to_string(length1) + ")");

    // stays stopped, and FORCE in STOPPED changes nothing
    bench.kernel->run_for(10 * US);
    capture.write(reg::CONTROL, reg::FORCE);
    bench.kernel->run_for(5 * US);
    auto count1_later = capture.write_count();
    auto state1_later = capture.status();
    auto position1_later = capture.read(reg::TRIGGER_POSITION);
    results.check(count1_later == count1 && state1_later && (*state1_later & 3) == reg::STOPPED - bias &&
                  position1_later == position1, "capture.force.stays_stopped",
                  "WRITE_COUNT " + (count1_later ? std::to_string(*count1_later) : std::string("no reply")) +
                  ", STATUS " + text_of(state1_later));

    std::vector<CapturedBlock> blocks;
    blocks.push_back(capture.read_block("record1.first_half", 0, 64, known_as(count1)));
    blocks.push_back(capture.read_block("record1.second_half", 64, 64, known_as(count1)));
    for (auto& block : blocks)
        results.check(block.rejected.empty(), "capture.force." + block.name + "_accepted",
                      block.rejected.empty() ? "record " + std::to_string(block.reply.record) + ", trailer count " +
                      std::to_string(block.reply.count) : block.rejected);
    uint16_t window_at_trigger1 = block_word(blocks[0], pre1, 0);
    results.check(trigger_window1 && *trigger_window1 == window_at_trigger1 + bias, "capture.force.trigger_window",
                  "TRIGGER_WINDOW " + text_of(trigger_window1) + ", window word of step " + std::to_string(pre1) +
                  " " + std::to_string(window_at_trigger1));

    // ------------------------------------------------------------------------
    // Record 2: released, triggered by a rise of scope trigger 0, whose start
    // and end conditions compare lane 0 state 0 with the median of record 1
    // ------------------------------------------------------------------------
    std::vector<int16_t> samples;
    for (int s = 0; s < static_cast<int>(length1 / 4); ++s)
        samples.push_back(static_cast<int16_t>(block_word(s < 16 ? blocks[0] : blocks[1], s % 16, STATE_CHANNEL)));
    std::sort(samples.begin(), samples.end());
    int64_t threshold = static_cast<int64_t>(samples.empty() ? 0 : samples[samples.size() / 2]) * (1ll << 20);
    results.note("scope trigger 0 threshold on lane 0 state 0: " + std::to_string(threshold));
    const uint32_t monitor = 0x40000000;
    bool configured = true;
    for (int c = 0; c < 2; ++c) {
        uint32_t base = monitor + 0x10 * static_cast<uint32_t>(c);
        configured &= capture.write(base + 0x8, static_cast<uint32_t>(threshold >> 32) & 0xF);
        configured &= capture.write(base + 0x4, static_cast<uint32_t>(threshold));
        configured &= capture.write(base + 0x0, c == 0 ? 0x100u : 0x200u);
    }
    configured &= capture.write(monitor + 0x200, 0x80 | (0x81u << 8));
    const uint32_t pre2 = 16, post2 = 40;
    configured &= capture.write(reg::PRE_TRIGGER, pre2);
    configured &= capture.write(reg::POST_TRIGGER, post2);
    configured &= capture.write(reg::TRIGGER_SOURCE, 1u << 8);
    bool released = capture.write(reg::CONTROL, reg::ARM);
    auto record2 = capture.read(reg::RECORD);
    results.check(configured && released && record2 == 2u + bias, "capture.scope.release_starts_record",
                  "RECORD " + text_of(record2));
    stopped = capture.wait_status(stopped_and_written, 1000 * US, &last);
    auto position2 = capture.read(reg::TRIGGER_POSITION);
    auto trigger_window2 = capture.read(reg::TRIGGER_WINDOW);
    auto count2 = capture.write_count();
    bool length_ok = stopped && position2 && count2 && *count2 == *position2 + 4ull * (1 + post2) &&
                     *position2 >= 4 * pre2 && *position2 % 4 == 0;
    results.check(length_ok && *count2 + bias == *position2 + 4ull * (1 + post2), "capture.scope.single_shot_length",
                  "STATUS " + hex(last) + ", TRIGGER_POSITION " + text_of(position2) + ", WRITE_COUNT " +
                  (count2 ? std::to_string(*count2) : std::string("no reply")));
    CapturedBlock record2_block;
    if (length_ok) {
        record2_block = capture.read_block("record2", 0, static_cast<uint32_t>(*count2), known_as(count2));
        results.check(record2_block.rejected.empty(), "capture.scope.block_accepted", record2_block.rejected);
    }

    // ------------------------------------------------------------------------
    // Record 3: continuous, FORCE records the position only, blocks read while
    // capture writes, ARM while armed changes nothing, STOP ends it
    // ------------------------------------------------------------------------
    capture.write(reg::MODE, 1);
    capture.write(reg::PRE_TRIGGER, 4);
    capture.write(reg::TRIGGER_SOURCE, 0);
    capture.write(reg::CONTROL, reg::ARM);
    bench.kernel->run_for(20 * US);
    capture.write(reg::CONTROL, reg::ARM);
    auto record3 = capture.read(reg::RECORD);
    results.check(record3 == 3u + bias, "capture.continuous.arm_while_armed_ignored", "RECORD " + text_of(record3));
    capture.write(reg::CONTROL, reg::FORCE);
    bench.kernel->run_for(30 * US);
    auto state3 = capture.status();
    auto count3 = capture.write_count();
    results.check(state3 && (*state3 & 3) == reg::TRIGGERED + bias && count3 && *count3 >= 4 * 40,
                  "capture.continuous.runs_after_trigger",
                  "STATUS " + text_of(state3) + ", WRITE_COUNT " +
                  (count3 ? std::to_string(*count3) : std::string("no reply")));
    uint64_t units3 = count3 ? (*count3 / 4) * 4 : 0;
    CapturedBlock during = capture.read_block("record3.during_capture", 0, static_cast<uint32_t>(units3),
                                              known_as(count3));
    results.check(during.rejected.empty() && during.reply.count > units3, "capture.continuous.block_during_capture",
                  during.rejected.empty() ? "trailer count " + std::to_string(during.reply.count) + " after " +
                  std::to_string(units3) + " units were known" : during.rejected);
    capture.write(reg::CONTROL, reg::STOP);
    stopped = capture.wait_status(stopped_and_written, 20 * US, &last);
    auto count3_stop = capture.write_count();
    bench.kernel->run_for(10 * US);
    auto count3_later = capture.write_count();
    results.check(stopped && count3_stop && count3_later && *count3_stop + bias == *count3_later,
                  "capture.continuous.stop",
                  "STATUS " + hex(last) + ", WRITE_COUNT " +
                  (count3_stop ? std::to_string(*count3_stop) : std::string("no reply")) + " then " +
                  (count3_later ? std::to_string(*count3_later) : std::string("no reply")));

    // ------------------------------------------------------------------------
    // Record 4: single shot on the compare-hit source of compare 0 (lane 0
    // state 0 at or above the threshold), which fires in every step it hits
    // ------------------------------------------------------------------------
    const uint32_t pre4 = 4, post4 = 8;
    capture.write(reg::MODE, 0);
    capture.write(reg::PRE_TRIGGER, pre4);
    capture.write(reg::POST_TRIGGER, post4);
    capture.write(reg::TRIGGER_SOURCE, 2u << 8);
    capture.write(reg::CONTROL, reg::ARM);
    bool stopped4 = capture.wait_status(stopped_and_written, 400 * US, &last);
    auto record4 = capture.read(reg::RECORD);
    auto position4 = capture.read(reg::TRIGGER_POSITION);
    auto count4 = capture.write_count();
    bool length4_ok = stopped4 && record4 == 4u && position4 && count4 && *position4 >= 4 * pre4 &&
                      *position4 % 4 == 0 && *count4 == *position4 + 4ull * (1 + post4);
    results.check(length4_ok && *count4 + bias == *position4 + 4ull * (1 + post4), "capture.hit.single_shot_length",
                  "STATUS " + hex(last) + ", RECORD " + text_of(record4) + ", TRIGGER_POSITION " + text_of(position4) +
                  ", WRITE_COUNT " + (count4 ? std::to_string(*count4) : std::string("no reply")));
    CapturedBlock record4_block;
    if (length4_ok) record4_block = capture.read_block("record4", 0, static_cast<uint32_t>(*count4), known_as(count4));

    // ------------------------------------------------------------------------
    // Lane models and every captured word
    // ------------------------------------------------------------------------
    for (auto& run : runs) finish_lane(bench, run, "capture." + run.name);
    std::vector<Channel> expected_channels = CHANNEL_TABLE;
    planted_reference(options, expected_channels);
    CaptureReference reference(bench, expected_channels);
    for (auto& run : runs) reference.add(&run);
    for (auto& block : blocks) check_words(bench, reference, block, "capture.force." + block.name + "_words");
    if (length_ok) check_words(bench, reference, record2_block, "capture.scope.record2_words");
    if (length4_ok) check_words(bench, reference, record4_block, "capture.hit.record4_words");
    check_words(bench, reference, during, "capture.continuous.during_capture_words");

    // the trigger step of record 2 is the first step from PRE_TRIGGER on in
    // which the model's state rises through the threshold
    if (length_ok && record2_block.reply.data.size() == 16ull * *count2) {
        const ExpectedLane& lane0 = *bench.expected[0];
        auto hit = [&](int64_t k) {
            if (k < 0 || k >= static_cast<int64_t>(lane0.steps.size())) return false;
            int64_t value = lane0.steps[static_cast<size_t>(k)].state[0];
            return value >= threshold;
        };
        int expected_step = -1;
        for (uint32_t s = pre2; s < *count2 / 4 && expected_step < 0; ++s) {
            int64_t k = bench.unwrap_window(block_word(record2_block, s, 0)) - runs[0].first_window;
            if (hit(k) && !hit(k - 1)) expected_step = static_cast<int>(s);
        }
        if (planted(options, "capture_trigger")) ++expected_step;
        int actual_step = static_cast<int>(*position2 / 4);
        uint16_t window = block_word(record2_block, static_cast<size_t>(actual_step), 0);
        results.check(expected_step == actual_step && trigger_window2 && *trigger_window2 == window,
                      "capture.scope.trigger_step",
                      "trigger in record step " + std::to_string(actual_step) + " (window " + std::to_string(window) +
                      ", TRIGGER_WINDOW " + text_of(trigger_window2) + "), the model's first rise from step " +
                      std::to_string(pre2) + " is in step " + std::to_string(expected_step));
    }

    // the compare-hit trigger is the first step from PRE_TRIGGER on whose
    // state is at or above the threshold
    if (length4_ok && record4_block.reply.data.size() == 16ull * *count4) {
        const ExpectedLane& lane0 = *bench.expected[0];
        int expected_step = -1;
        for (uint32_t s = pre4; s < *count4 / 4 && expected_step < 0; ++s) {
            int64_t k = bench.unwrap_window(block_word(record4_block, s, 0)) - runs[0].first_window;
            if (k >= 0 && k < static_cast<int64_t>(lane0.steps.size()) &&
                lane0.steps[static_cast<size_t>(k)].state[0] >= threshold)
                expected_step = static_cast<int>(s);
        }
        if (planted(options, "capture_trigger")) ++expected_step;
        results.check(expected_step == static_cast<int>(*position4 / 4), "capture.hit.trigger_step",
                      "trigger in record step " + std::to_string(*position4 / 4) + ", the model's first hit from step " +
                      std::to_string(pre4) + " is in step " + std::to_string(expected_step));
    } else {
        results.check(false, "capture.hit.trigger_step", "record 4 not read");
    }

    // host check against bad blocks, one per rule
    struct RuleCase { const char* name; uint16_t header, trailer; uint64_t first, units, known, count; };
    const RuleCase rule_cases[] = {
        {"record_changed", 4, 5, 0, 16, 64, 64},
        {"not_known_written", 4, 4, 56, 16, 64, 80},
        {"trailer_below_known", 4, 4, 0, 16, 64, 60},
        {"overwritten", 4, 4, 16, 16, 64, 16 + RING_UNITS + 1},
        {"past_ring_end", 4, 4, RING_UNITS - 8, 16, RING_UNITS + 64, RING_UNITS + 64},
    };
    detail.clear();
    for (auto& rule : rule_cases)
        if (check_block(rule.header, rule.trailer, rule.first, rule.units, rule.known, rule.count,
                        bias ? 4 * RING_UNITS : RING_UNITS).empty())
            detail += std::string(detail.empty() ? "" : ", ") + rule.name + " accepted";
    if (!check_block(4, 4, 16, 16, 64, 16 + RING_UNITS).empty()) detail += ", last unit before overwrite rejected";
    results.check(detail.empty(), "capture.host_check_rejects_bad_blocks", detail);

    auto stale = capture.read(reg::STALE_STEPS);
    auto overflows = capture.read(reg::OVERFLOWS);
    results.check(overflows == 0u + bias, "capture.no_overflow", "OVERFLOWS " + text_of(overflows) + ", STALE_STEPS " +
                  text_of(stale));
    bridge_clean(bench, "capture");
}

// ----------------------------------------------------------------------------
// Retried, cut and stalled block reads, and a mem reset during capture
// ----------------------------------------------------------------------------
namespace {

struct RecordCounts {
    VerilatedVar* accepted = nullptr;
    VerilatedVar* written = nullptr;
    const VerilatedVar* writing = nullptr;
    bool found() const { return accepted && written && writing; }
};

RecordCounts find_record_counts(Bench& bench) {
    RecordCounts counts;
    for (auto& entry : *bench.context->scopeNameMap()) {
        if (!entry.second->varsp()) continue;
        VerilatedVar* accepted = entry.second->varFind("accepted_units");
        VerilatedVar* written = entry.second->varFind("written_units");
        VerilatedVar* writing = entry.second->varFind("writing");
        if (accepted && written && writing) {
            counts.accepted = accepted;
            counts.written = written;
            counts.writing = writing;
        }
    }
    return counts;
}

// PLL B out of lock, which resets the mem and usb domains only
bool unlock_pll_b(Bench& bench, uint64_t hold) {
    bench.dac->cut_allowed_until = bench.kernel->now() + 100 * NS;
    if (!bench.pll_unlock("pll_b", true)) return false;
    bench.kernel->run_for(hold);
    bench.pll_unlock("pll_b", false);
    return true;
}

}  // namespace

void test_capture_faults(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!open_capture_bench(bench)) return;
    CaptureHost capture(bench);

    std::vector<LaneRun> runs(2);
    if (!start_cases(bench, runs)) return;
    const int bias = planted(options, "capture_registers") ? 1 : 0;
    auto known_as = [bias](std::optional<uint64_t> count) { return bias ? 0 : count.value_or(0); };
    if (!wait_sdram_ready(bench, capture, "capture_faults.sdram_ready", bias)) return;
    bench.kernel->run_for(GATES_START);
    capture.load_channels(CHANNEL_TABLE);
    capture.write(reg::MODE, 1);
    capture.write(reg::CONTROL, reg::ARM);
    capture.write(reg::CONTROL, reg::FORCE);
    bench.kernel->run_for(132 * US);
    auto known = capture.write_count();
    results.check(known && *known >= 512 + bias * 1000000u, "capture_faults.continuous_record",
                  "WRITE_COUNT " + (known ? std::to_string(*known) : std::string("no reply")));
    if (!known || *known < 512) return;
    std::vector<CapturedBlock> accepted;
    accepted.push_back(capture.read_block("baseline", 0, 512, known_as(known)));
    results.check(accepted.back().rejected.empty(), "capture_faults.baseline_block", accepted.back().rejected);

    // ------------------------------------------------------------------------
    // DR-10: the first reply is lost, the retry (same sequence number and
    // CRC) is executed again and gets a newer trailer
    // ------------------------------------------------------------------------
    {
        known = capture.write_count();
        const uint32_t units = 256;
        std::vector<uint8_t> lost;
        bench.host->on_send = [&](int attempt) {
            if (attempt != 1) return;
            bench.kernel->run_until([&] { return bench.bridge->received.size() >= 16 * units + 21; }, 200 * US);
            lost.assign(bench.bridge->received.begin(), bench.bridge->received.end());
            bench.bridge->received.clear();
        };
        bench.host->reply_timeout = 10 * US;
        uint64_t retries_before = bench.host->retries;
        CapturedBlock retried = capture.read_block("retried", 64, units, known.value_or(0));
        bench.host->on_send = nullptr;
        bench.host->reply_timeout = 40 * US;

        ReplyParser parser(retried.transaction.raw.size() > 1 ? retried.transaction.raw[1] : 0,
                           command::block_read(units));
        bool first_complete = false;
        for (uint8_t byte : lost) first_complete = parser.feed(byte) || first_complete;
        BlockReply first;
        if (first_complete) first = parse_block(parser.reply().body, CAPTURE_MEMORY + 64 * 16, units);
        std::string first_rejected = first_complete ? check_block(first.record, first.trailer_record, 64, units,
                                                                  known.value_or(0), first.count)
                                                    : "first reply incomplete";
        results.check(retried.transaction.answered && retried.transaction.attempts == 2 &&
                      bench.host->retries == retries_before + 1 && first_complete && first_rejected.empty() &&
                      retried.rejected.empty() && retried.reply.count > first.count + bias * 1000000u &&
                      retried.transaction.raw != lost, "capture_faults.retried_block_executed_again",
                      outcome(retried.transaction) + ", first trailer count " + std::to_string(first.count) +
                      ", retry trailer count " + std::to_string(retried.reply.count) + ", header record " +
                      std::to_string(retried.reply.record) + " trailer record " +
                      std::to_string(retried.reply.trailer_record) + (retried.rejected.empty() ? "" : ", " +
                      retried.rejected) + (first_rejected.empty() ? "" : ", first " + first_rejected));
        if (first_complete) {
            CapturedBlock copy = retried;
            copy.name = "retried_first_reply";
            copy.reply = first;
            accepted.push_back(copy);
        }
        accepted.push_back(retried);
    }

    // ------------------------------------------------------------------------
    // Cable pull in the middle of a block reply: the reply is cut, the link
    // comes back without a reset and the retried block is consistent
    // ------------------------------------------------------------------------
    {
        known = capture.write_count();
        auto pulls_before = capture.read(0x000030);
        const uint32_t units = 256;
        size_t partial = 0;
        bench.host->on_send = [&](int attempt) {
            if (attempt != 1) return;
            bench.kernel->run_until([&] { return bench.bridge->received.size() >= 1000; }, 100 * US);
            bench.bridge->pull_cable(10 * US);
            bench.kernel->run_for(1 * US);
            partial = bench.bridge->received.size();
        };
        bench.host->reply_timeout = 20 * US;
        CapturedBlock cut = capture.read_block("after_cable_pull", 128, units, known.value_or(0));
        bench.host->on_send = nullptr;
        bench.host->reply_timeout = 40 * US;
        auto pulls_after = capture.read(0x000030);
        bool scratch = capture.write(0x00000C, 0x0CAB1E5A) && capture.read(0x00000C) == 0x0CAB1E5Au;
        results.check(partial >= 1000 && partial < 16 * units + 21 && cut.transaction.answered &&
                      cut.transaction.attempts >= 2 && cut.rejected.empty() && pulls_before && pulls_after &&
                      *pulls_after == *pulls_before + 1 + bias && scratch, "capture_faults.cable_pull_mid_block",
                      std::to_string(partial) + " of " + std::to_string(16 * units + 21) + " bytes before the pull, " +
                      outcome(cut.transaction) + (cut.rejected.empty() ? "" : ", " + cut.rejected) +
                      ", CABLE_PULLS " + text_of(pulls_before) + " then " + text_of(pulls_after) +
                      (scratch ? "" : ", SCRATCH write and read failed"));
        accepted.push_back(cut);
    }

    // ------------------------------------------------------------------------
    // SR-6: capture overtakes a stalled readout. The ring of 2^21 units takes
    // 0.52 s to fill, so the record's counts are moved by a backdoor write to
    // 64 units before the wrap, and the block of units 0 to 511 is stalled
    // while the write pointer wraps and passes its first units.
    // ------------------------------------------------------------------------
    CapturedBlock stalled;
    {
        RecordCounts counts = find_record_counts(bench);
        bool jumped = false;
        const uint64_t jump = RING_UNITS - 64;
        if (counts.found()) {
            auto idle = [&] { return (*static_cast<const uint8_t*>(counts.writing->datap()) & 1) == 0; };
            jumped = bench.kernel->run_until(idle, 20 * US);
            if (jumped) {
                *static_cast<uint64_t*>(counts.accepted->datap()) = jump;
                *static_cast<uint64_t*>(counts.written->datap()) = jump;
            }
        }
        known = capture.write_count();
        results.check(jumped && known && *known >= jump + bias * 1000u && *known < RING_UNITS,
                      "capture_faults.count_moved_to_wrap",
                      !counts.found() ? "no public write counts in capture_record" :
                      "WRITE_COUNT " + (known ? std::to_string(*known) : std::string("no reply")) +
                      " after the move to " +
                      std::to_string(jump));

        const uint32_t units = 512;
        uint64_t stall_start = 0;
        bench.host->on_send = [&](int attempt) {
            if (attempt != 1) return;
            bench.kernel->run_until([&] { return bench.bridge->received.size() >= 64; }, 20 * US);
            stall_start = bench.kernel->now();
            bench.bridge->tx_hold = true;
            bench.kernel->run_for(80 * US);
            bench.bridge->tx_hold = false;
        };
        stalled = capture.read_block("stalled", 0, units, known.value_or(0));
        bench.host->on_send = nullptr;
        if (planted(options, "capture_check") && stalled.reply.error.empty())
            stalled.rejected = check_block(stalled.reply.record, stalled.reply.trailer_record, 0, units,
                                           known.value_or(0), stalled.reply.count, 2 * RING_UNITS);
        results.check(stalled.transaction.answered && stalled.transaction.status == status::OK &&
                      stall_start > 0 && stalled.reply.error.empty() &&
                      stalled.rejected.find("overwritten") != std::string::npos,
                      "capture_faults.stalled_block_rejected",
                      outcome(stalled.transaction) + ", TXE# high for 80 us, WRITE_COUNT before " +
                      (known ? std::to_string(*known) : std::string("no reply")) + ", trailer count " +
                      std::to_string(stalled.reply.count) + ": " + (stalled.rejected.empty() ? "accepted" :
                      stalled.rejected));
    }

    capture.write(reg::CONTROL, reg::STOP);
    capture.wait_status(stopped_and_written, 20 * US);
    for (auto& run : runs) finish_lane(bench, run, "capture_faults." + run.name);
    std::vector<Channel> expected_channels = CHANNEL_TABLE;
    planted_reference(options, expected_channels);
    CaptureReference reference(bench, expected_channels);
    for (auto& run : runs) reference.add(&run);
    for (auto& block : accepted) check_words(bench, reference, block, "capture_faults." + block.name + "_words");

    // the stalled block holds newer steps where the ring was overwritten
    if (!stalled.reply.data.empty() && !accepted.empty()) {
        const CapturedBlock& baseline = accepted.front();
        int overwritten = 0, first_overwritten = -1;
        for (uint32_t s = 0; s < stalled.units / 4; ++s)
            if (block_word(stalled, s, 0) != block_word(baseline, s, 0)) {
                ++overwritten;
                if (first_overwritten < 0) first_overwritten = static_cast<int>(s);
            }
        results.note("stalled block: " + std::to_string(overwritten) + " of " + std::to_string(stalled.units / 4) +
                     " steps overwritten, the first in step " + std::to_string(first_overwritten));
        results.check(overwritten > bias * 1000 && overwritten < static_cast<int>(stalled.units / 4),
                      "capture_faults.stalled_block_partly_overwritten",
                      std::to_string(overwritten) + " steps differ from the baseline block");
    }

    // ------------------------------------------------------------------------
    // Mem reset alone during a record: the record is lost, the ring is kept,
    // the first request after the reset is answered with the reset values
    // ------------------------------------------------------------------------
    {
        capture.write(reg::CONTROL, reg::ARM);
        bench.kernel->run_for(40 * US);
        auto before = capture.write_count();
        CapturedBlock kept = capture.read_block("before_mem_reset", 0, 64, known_as(before));
        auto state_before = capture.status();
        bool recording = state_before && ((*state_before & 3) == reg::ARMED || (*state_before & 3) == reg::TRIGGERED);
        results.check(kept.rejected.empty() && recording,
                      "capture_faults.mem_reset.record_running", "STATUS " + text_of(state_before) +
                      (kept.rejected.empty() ? "" : ", block " + kept.rejected));

        // the STATUS read's reply is lost in the reset, so its retry is the
        // first request executed after it
        uint64_t resets_before = bench.sdram->controller_resets;
        bool unlocked = false;
        uint64_t released = 0;
        bench.host->on_send = [&](int attempt) {
            if (attempt != 1) return;
            bench.kernel->run_for(200 * NS);
            bench.bridge->received.clear();
            unlocked = unlock_pll_b(bench, 2 * US);
            bench.kernel->run_until([&] { return bench.pll_locked("pll_b") == 1; }, 20 * US);
            released = bench.kernel->now();
        };
        bench.host->max_attempts = 10;
        bench.host->reply_timeout = 30 * US;
        Transaction first = bench.host->read(reg::STATUS);
        bench.host->on_send = nullptr;
        bench.host->max_attempts = 6;
        bench.host->reply_timeout = 40 * US;
        auto record = capture.read(reg::RECORD);
        auto count = capture.write_count();
        auto channel = capture.read(reg::channel(0));
        auto mode = capture.read(reg::MODE);
        auto overflows = capture.read(reg::OVERFLOWS);
        char text[256];
        std::snprintf(text, sizeof text, "first request %s, STATUS %s; RECORD %s, WRITE_COUNT %s, CHANNEL 0 %s, "
                      "MODE %s, OVERFLOWS %s", outcome(first).c_str(), hex(first.data).c_str(), text_of(record).c_str(),
                      count ? std::to_string(*count).c_str() : "no reply", text_of(channel).c_str(),
                      text_of(mode).c_str(), text_of(overflows).c_str());
        results.check(unlocked && first.answered && first.status == status::OK && (first.data & 0x43) == 0 &&
                      record == 0u + bias && count == 0u && channel == 0u && mode == 0u && overflows == 0u,
                      "capture_faults.mem_reset.registers_reset", text);
        Transaction refused = bench.host->block_read(CAPTURE_MEMORY, 4);
        results.check(refused.answered && refused.status == status::IN_RESET &&
                      bench.sdram->controller_resets == resets_before + 1 + bias, "capture_faults.mem_reset.block_in_reset",
                      "BLOCK_READ " + outcome(refused) + ", " +
                      std::to_string(bench.sdram->controller_resets - resets_before) + " controller resets seen");

        uint64_t wait_start = bench.kernel->now();
        bool ready = wait_sdram_ready(bench, capture, "capture_faults.mem_reset.sdram_ready_again", bias);
        char ready_text[96];
        std::snprintf(ready_text, sizeof ready_text, "SDRAM ready %.1f us after the lock, %.1f us of polling",
                      (bench.kernel->now() - released) / 1e6, (bench.kernel->now() - wait_start) / 1e6);
        results.note(ready_text);
        if (ready) {
            CapturedBlock after = capture.read_block("after_mem_reset", 0, 64, 64);
            bool same = after.reply.error.empty() && after.reply.data == kept.reply.data;
            results.check(same && after.reply.record == 0 + bias, "capture_faults.mem_reset.ring_kept",
                          !after.reply.error.empty() ? after.reply.error :
                          std::string(same ? "units 0 to 63 equal to their read before the reset"
                                           : "units 0 to 63 changed across the reset") +
                          ", header record " + std::to_string(after.reply.record));

            // a new record starts at offset 0 with record number 1
            capture.load_channels(CHANNEL_TABLE);
            capture.write(reg::MODE, 0);
            capture.write(reg::POST_TRIGGER, 7);
            capture.write(reg::CONTROL, reg::ARM);
            capture.write(reg::CONTROL, reg::FORCE);
            bool done = capture.wait_status(stopped_and_written, 40 * US);
            auto new_record = capture.read(reg::RECORD);
            auto new_count = capture.write_count();
            CapturedBlock fresh = capture.read_block("new_record_after_mem_reset", 0, 32, new_count.value_or(0));
            results.check(done && new_record == 1u + bias && new_count == 32u && fresh.rejected.empty() &&
                          fresh.reply.record == 1, "capture_faults.mem_reset.new_record",
                          "RECORD " + text_of(new_record) + ", WRITE_COUNT " +
                          (new_count ? std::to_string(*new_count) : std::string("no reply")) +
                          (fresh.rejected.empty() ? "" : ", " + fresh.rejected));
            reference.halted = true;
            check_words(bench, reference, fresh, "capture_faults.mem_reset.new_record_words");
            results.note("after the halt " + reference.held_summary());

            // The lane quantities rule asks for the commit of every published
            // step, so each halted lane must hold the last step STEPS counts.
            std::string held;
            for (auto& run : runs) {
                auto step = reference.held_step(run.lane);
                int64_t last = static_cast<int64_t>(bench.expected[run.lane]->steps.size()) - 1;
                if (!step || *step != last)
                    held += std::string(held.empty() ? "" : ", ") + "lane " + std::to_string(run.lane) + " holds step " +
                            (step ? std::to_string(*step) : std::string("unknown")) + " of 0 to " + std::to_string(last);
            }
            results.check(held.empty(), "capture_faults.halt.last_step_committed", held);
        }
    }
    bridge_clean(bench, "capture_faults");
}

// ----------------------------------------------------------------------------
// STALE_STEPS with halted lanes and with a running lane that misses commits
// ----------------------------------------------------------------------------
// No lane misses a commit in a CI run, so the snapshot's copy of lane 1's
// commit pulse is cleared through testbench access in three steps, which is
// what the snapshot sees of a lane that runs and does not commit.
void test_capture_stale(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!open_capture_bench(bench)) return;
    CaptureHost capture(bench);

    std::vector<LaneRun> runs(2);
    if (!start_cases(bench, runs)) return;
    if (!wait_sdram_ready(bench, capture, "capture_stale.sdram_ready", 0)) return;
    capture.load_channels(CHANNEL_TABLE);
    capture.write(reg::MODE, 1);
    capture.write(reg::CONTROL, reg::ARM);
    bench.kernel->run_for(40 * US);

    // lanes 0 and 1 run, lanes 2 to 5 are halted
    auto count = capture.write_count();
    auto stale = capture.read(reg::STALE_STEPS);
    results.check(count && *count >= 4 * 30 && stale == 0u, "capture_stale.halted_lanes",
                  "WRITE_COUNT " + (count ? std::to_string(*count) : std::string("no reply")) + ", STALE_STEPS " +
                  text_of(stale));

    uint8_t* commit = nullptr;
    for (auto& entry : *bench.context->scopeNameMap())
        if (entry.second->varsp())
            if (VerilatedVar* found = entry.second->varFind("commit")) commit = static_cast<uint8_t*>(found->datap());
    if (!results.check(commit != nullptr, "capture_stale.commit_access", commit ? "" : "no public commit in the snapshot"))
        return;

    const uint32_t missed = planted(options, "capture_stale") ? 4 : 3;
    int left = 3;
    bench.kernel->watch([&] {
        if (left == 0 || (commit[1] & 1) == 0) return false;
        commit[1] = 0;
        --left;
        return true;
    });
    bench.kernel->run_for(20 * US);
    stale = capture.read(reg::STALE_STEPS);
    results.check(left == 0 && stale == missed, "capture_stale.missed_commits",
                  std::to_string(3 - left) + " commits of lane 1 cleared, STALE_STEPS " + text_of(stale) +
                  ", expected " + std::to_string(missed));

    // a lane halted during the record adds nothing
    Transaction halt = bench.write(address::lane(1, lane_register::CONTROL), 0);
    bench.kernel->run_for(20 * US);
    auto later = capture.write_count();
    auto status = capture.read(reg::STATUS);
    auto overflows = capture.read(reg::OVERFLOWS);
    stale = capture.read(reg::STALE_STEPS);
    results.check(halt.answered && halt.status == status::OK && later && count && *later >= *count + 4 * 30 &&
                  status && (*status & 3) == reg::ARMED && overflows == 0u && stale == 3u,
                  "capture_stale.lane_halted_in_record",
                  "halt " + outcome(halt) + ", WRITE_COUNT " + (later ? std::to_string(*later) : std::string("no reply")) +
                  ", STATUS " + text_of(status) + ", OVERFLOWS " + text_of(overflows) + ", STALE_STEPS " +
                  text_of(stale));
    bridge_clean(bench, "capture_stale");
}
