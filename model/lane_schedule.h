// ============================================================================
// lane_schedule.h  Cycle schedule of the lean and revised solver lanes
// ============================================================================

#pragma once

#include <string>
#include <vector>

namespace grassbird {

// ----------------------------------------------------------------------------
// Shape and stage costs
// ----------------------------------------------------------------------------
struct LaneShape {
    int states = 12;
    int sources = 4;
    int live = 12;
    int outputs = 4;
    int extended = 0;
};

// Fixed placement of the rows of a set on the pairs and rounds
struct RowLayout {
    int slots = 12;
    int dense_rounds = 1;
    bool extension_round = false;
    int slope_first = 0;
    int fresh_first = 0;
    int slope_rounds = 0;
    int fresh_slope = 0;
    int fresh_round_rows = 4;
    int fresh_rounds = 0;
    int change_rounds = 1;
    int scrub_rows = 0;
};

// The costs of the revised lane at its 120 MHz unit target. A round is a broadcast of one operand vector on the
// even and odd buses, two columns a cycle, to the rows placed on the twelve multiplier pairs.
struct ScheduleCosts {
    int multipliers = 24;
    int pairs = 12;
    int columns = 2;
    int packing = 1;
    int shifters = 4;
    int row_latency = 6;
    int fresh_combine = 1;
    int judge = 2;
    int test_latency = 4;
    int pick = 1;
    int divide = 4;
    int lookup = 3;
    int rollback_weight = 2;
    int rollback_tail = 4;
    int source_lead = 3;
    int carry_latency = 3;
    int difference = 1;
    int window = 89;
    int token = 11;
    int event_limit = 3;
    int retry_limit = 3;
    bool dense_monitor_rows = true;
    bool speculate = true;
    bool early_bend = true;
    bool whole_step_finish = true;
    bool grouped_fresh = true;
    bool scrub_on_outputs = true;
    bool start_judgement = true;
    bool operand_file = false;
    int slot_cycles = 4;
    int header_words = 4;
    int memory_words = 1024;
    int max_sets = 32;
    bool budget_check = true;
};

// ----------------------------------------------------------------------------
// Scripted step
// ----------------------------------------------------------------------------
// A pair is two monitors that cross at one time, a bridge's diodes turning on together. A restart is a diode
// event whose lowest crossing monitor crosses after the known time, so the winner is divided from the decision.
enum class EventKind { gate, diode, pair, restart };

struct ScriptEvent {
    EventKind kind = EventKind::gate;
    int changed = 1;
    int retries = 0;
    int crossings = 1;
};

struct StepScript {
    std::vector<ScriptEvent> events;
    int first_retries = 0;
    int scrub = 1;
    int start_offset = 0;
};

enum class StepEnd { finish, cut_cycles, cut_fourth, cut_retry };

struct Stage {
    std::string name;
    int segment = 0;
    int first = 0;
    int last = 0;
    int ready = 0;
};

struct StepTiming {
    int publish = 0;
    int deadline = 0;
    int start_judged = 0;
    int events = 0;
    int retries = 0;
    bool first_fits = true;
    int boundary_ready = 0;
    StepEnd end = StepEnd::finish;
    std::vector<Stage> stages;
};

const char* step_end_name(StepEnd end);

// ----------------------------------------------------------------------------
// Multiplier issue table
// ----------------------------------------------------------------------------
// Every issue cycle belongs to one group at most: a round, a local product group, or nothing.
class IssueTable {
public:
    int reserve(int ready, int length, int group);
    int find(int ready, int length) const;
    void release(int group, int from);

private:
    std::vector<int> owner_;
};

// ----------------------------------------------------------------------------
// Lane schedule
// ----------------------------------------------------------------------------
struct Entry;
struct PassTimes;

class LaneSchedule {
public:
    LaneSchedule(LaneShape shape, ScheduleCosts costs = ScheduleCosts());

    // issue schemes
    bool dense_monitors() const;
    int dense_rows() const;
    int held_operand_cycles() const;
    int first_round_cycles() const;
    int round_cycles() const;
    int file_cycles() const;
    RowLayout layout() const;
    int set_words() const;
    int header_words() const;
    int start_flip_ready() const;
    int sets_held() const;
    int rollback_cycles() const;
    int rollback_products() const;
    int pass_rounds(int changed) const;
    int row_ready(int last, int rows_before, int rows) const;

    StepTiming run(const StepScript& script) const;

    const LaneShape& shape() const { return shape_; }
    const ScheduleCosts& costs() const { return costs_; }

private:
    struct Run;
    PassTimes schedule_pass(Run& run, const Entry& entry, int segment) const;
    int schedule_bend(Run& run, int ready, int segment) const;
    int schedule_carry(Run& run, int ready, int carried, bool curved, int segment, const std::string& name) const;
    int schedule_rollback(Run& run, int ready, int carried, const PassTimes& pass, int segment, Entry& next,
                          const std::string& name) const;
    int schedule_finish(Run& run, int ready, const PassTimes& pass, int segment) const;
    int finish_ready(const PassTimes& pass) const;
    int reserve(const Run& run, const Entry& entry, int segment, bool speculated = false) const;
    int event_reserve(const Run& run, const PassTimes& pass, int tau_ready, int changed, int set_ready,
                      int segment) const;

    LaneShape shape_;
    ScheduleCosts costs_;
};

// ----------------------------------------------------------------------------
// Capacity
// ----------------------------------------------------------------------------
enum class Mix { gate, diode, mixed };

StepScript capacity_script(Mix mix, int events, int changed, int retries, bool paired = false);

// Events that a step resolves before it is cut, and the publish cycle of that step
struct Capacity {
    int events = 0;
    int publish = 0;
    StepEnd end = StepEnd::finish;
};

Capacity capacity(const LaneSchedule& lane, Mix mix, int changed, int retries, bool paired = false);


// ----------------------------------------------------------------------------
// Lean lane
// ----------------------------------------------------------------------------
// Stage costs of the lean lane. The latencies are those of the present lane's registered pipeline, which meets
// its 120 MHz unit target: memory output, operand form, product and accumulator registers, the read port and the
// two stages of a row shifter.
struct LeanCosts {
    int pairs = 12;
    int columns = 2;
    int shifters = 2;
    int row_latency = 8;
    int fresh_combine = 1;
    int tree_stages = 4;
    int local_latency = 6;
    int operand_lead = 1;
    int judge_rate = 2;
    int judge = 3;
    int test_latency = 6;
    int pick = 1;
    int divide = 9;
    int lookup = 3;
    int weight_latency = 6;
    int difference = 1;
    int window = 89;
    int token = 11;
    int event_limit = 3;
    int retry_limit = 3;
    int fresh_slots = 3;
    int outputs_rows = 4;
    bool extension_words = false;
    bool slope_rows = false;
    bool fresh_unchanged = false;
    bool speculate = true;
    bool early_lookup = true;
    bool reserve_division = false;
    bool hold_finish = true;
    bool weight_ahead = true;
    bool finish_gap = true;
    bool sum_register_rule = true;
    bool successor_ahead = false;
    bool start_judgement = true;
    bool budget_check = true;
};

// Slot and round of every row kind of a set, as the schedule needs them
struct LeanLayout {
    int slots = 12;
    int dense_cycles = 0;
    int sparse_cycles = 0;
    bool dense_change = false;
    int extension_dense = 0;
    bool extension_round = false;
    int fresh_dense = 0;
    int slope_dense = 0;
    int slope_rounds = 0;
    int fresh_round_rows = 4;
    int fresh_rounds = 0;
    int scrub_rows = 0;
};

struct LeanEntry;
struct LeanPass;

class LeanSchedule {
public:
    LeanSchedule(LaneShape shape, LeanCosts costs = LeanCosts());

    LeanLayout layout() const;
    int held_operand_cycles() const;
    int rollback_cycles(int carried) const;
    int pass_rounds(int changed) const;
    int start_flip_ready() const;
    int header_words() const;
    int set_words() const;
    int sets_held() const;

    StepTiming run(const StepScript& script) const;

    const LaneShape& shape() const { return shape_; }
    const LeanCosts& costs() const { return costs_; }

private:
    struct Run;
    LeanPass schedule_pass(Run& run, const LeanEntry& entry, int segment, int fresh_before,
                           bool finish_gap = false) const;
    LeanPass issue_pass(Run& run, const LeanEntry& entry, int segment) const;
    void decide(Run& run, LeanPass& pass, int segment) const;
    void schedule_rollback(Run& run, int ready, const LeanPass& pass, int changed, int segment, LeanEntry& next,
                           const std::string& name, int known = -1) const;
    int schedule_finish(Run& run, int ready, const LeanPass& pass, int segment) const;
    int schedule_reload(Run& run, int ready, const LeanPass& pass, int segment) const;
    int finish_ready(const LeanPass& pass) const;
    void successor_ahead(Run& run, const LeanPass& pass, int changed, int segment, LeanEntry& next) const;
    int fallback(Run& run, int from, int segment) const;
    int reserve(const Run& run, const LeanEntry& entry, int segment, const LeanPass* accepted = nullptr,
                int held = -1) const;
    int event_reserve(const Run& run, const LeanPass& pass, int tau, int changed, int set_ready, int segment,
                      int known = -1) const;
    int changed_monitors(int changed) const;

    LaneShape shape_;
    LeanCosts costs_;
};

Capacity capacity(const LeanSchedule& lane, Mix mix, int changed, int retries, bool paired = false);

}  // namespace grassbird
