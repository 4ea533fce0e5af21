// ============================================================================
// lane_schedule.cpp  Cycle schedule of the revised solver lane
// ============================================================================

#include "lane_schedule.h"

#include <algorithm>
#include <map>
#include <stdexcept>

namespace grassbird {

namespace {

int ceil_div(int a, int b) { return (a + b - 1) / b; }

}  // namespace

const char* step_end_name(StepEnd end)
{
    switch (end) {
    case StepEnd::finish: return "finish";
    case StepEnd::cut_cycles: return "CYCLES";
    case StepEnd::cut_fourth: return "FOURTH";
    case StepEnd::cut_retry: return "RETRY";
    }
    return "?";
}

// ----------------------------------------------------------------------------
// Issue table
// ----------------------------------------------------------------------------
int IssueTable::reserve(int ready, int length, int group)
{
    if (length <= 0) return ready;
    int first = std::max(ready, 1);
    for (;;) {
        bool free = true;
        for (int cycle = first; cycle < first + length; ++cycle) {
            if (cycle < static_cast<int>(owner_.size()) && owner_[cycle] != 0) {
                free = false;
                first = cycle + 1;
                break;
            }
        }
        if (free) break;
    }
    if (static_cast<int>(owner_.size()) < first + length) owner_.resize(first + length, 0);
    for (int cycle = first; cycle < first + length; ++cycle) owner_[cycle] = group;
    return first;
}

int IssueTable::find(int ready, int length) const
{
    IssueTable probe = *this;
    return probe.reserve(ready, length, -1);
}

void IssueTable::release(int group, int from)
{
    for (int cycle = std::max(from, 0); cycle < static_cast<int>(owner_.size()); ++cycle)
        if (owner_[cycle] == group) owner_[cycle] = 0;
}

// ----------------------------------------------------------------------------
// Pass entry and times
// ----------------------------------------------------------------------------
struct Entry {
    int x_ready = 1;
    int u_ready = 1;
    int set_ready = 1;
    int carried_ready = 1;
    int fresh = 0;
    int confirmed = 0;
    bool first = false;
    bool at_start = true;
    int carried = 0;
    int bend_ready = 0;
    int bend_done = 0;
    int carry_ready = 0;
};

struct PassTimes {
    int issue = 0;
    int dx_first = 0;
    int dx_all = 0;
    int dy_all = 0;
    int s_ready = 0;
    int ec_ready = 0;
    int y0_ready = 0;
    int judge = 0;
    int test_ready = 0;
    int decision = 0;
    bool at_start = true;
    std::vector<int> groups;
};

struct LaneSchedule::Run {
    IssueTable table;
    StepTiming timing;
    int next_group = 1;
    int token = 1;
    int scrub = 0;

    int group() { return next_group++; }
    void stage(const std::string& name, int segment, int first, int last, int ready)
    {
        timing.stages.push_back(Stage{name, segment, first, last, ready});
    }
    // speculative groups give up their issue cycles from the decision on, and their stages are marked
    void drop(const std::vector<int>& groups, size_t first_stage, int from, int segment)
    {
        for (int group : groups) table.release(group, from);
        if (groups.empty()) return;
        for (size_t k = first_stage; k < timing.stages.size(); ++k)
            timing.stages[k].name = "dropped " + timing.stages[k].name;
        stage("drop", segment, from, from, from);
    }
};

// ----------------------------------------------------------------------------
// Issue schemes
// ----------------------------------------------------------------------------
LaneSchedule::LaneSchedule(LaneShape shape, ScheduleCosts costs) : shape_(shape), costs_(costs)
{
    if (shape_.states < 1 || shape_.states > costs_.pairs + 1)
        throw std::invalid_argument("states must be 1 to 13");
    if (shape_.sources < 0 || shape_.sources > 4) throw std::invalid_argument("sources must be 0 to 4");
    if (shape_.live < 0 || shape_.live > costs_.pairs) throw std::invalid_argument("live monitors must be 0 to 12");
    if (shape_.outputs < 1 || shape_.outputs > 4) throw std::invalid_argument("outputs must be 1 to 4");
    if (shape_.extended < 0 || shape_.extended > shape_.states)
        throw std::invalid_argument("extended rows must be 0 to the states");
}

bool LaneSchedule::dense_monitors() const
{
    return costs_.dense_monitor_rows && shape_.states + shape_.live <= layout().slots;
}

// Row slots held by dense rows, state rows and dense monitor-change rows. On the two-column broadcast the
// thirteenth state row holds no slot of its own.
int LaneSchedule::dense_rows() const
{
    const int slots = costs_.pairs * 2 / costs_.columns;
    int states = costs_.columns == 2 ? std::min(shape_.states, slots) : shape_.states;
    bool monitors = costs_.dense_monitor_rows && shape_.states + shape_.live <= slots;
    return states + (monitors ? shape_.live : 0);
}

// Every row of a set has a fixed slot and round, which the generator assigns and the loader writes. A slot is
// the columns / 2 pairs that one row takes. Dense rows and extension words fill the dense rounds, slope rows the
// slots left in the last of them and then rounds of their own, and the fresh rows of the monitors, three slots
// each, fill what is left after them and then rounds of their own. With packing, two sparse rows of disjoint
// columns share a slot.
RowLayout LaneSchedule::layout() const
{
    RowLayout rows;
    const int slots = costs_.pairs * 2 / costs_.columns;
    const int pack = costs_.packing;
    rows.slots = slots;
    // the extension words of row 12 use the held operands of the extension round, as row 12 itself does
    int extension_slots = costs_.columns == 2 ? std::min(shape_.extended, slots) : shape_.extended;
    int dense = dense_rows() + extension_slots;
    rows.dense_rounds = std::max(1, ceil_div(dense, slots));
    rows.extension_round = shape_.extended > 0 && ceil_div(dense_rows(), slots) < rows.dense_rounds;
    int free_slots = rows.dense_rounds * slots - dense;
    rows.slope_first = std::min(shape_.states, free_slots * pack);
    free_slots -= ceil_div(rows.slope_first, pack);
    rows.fresh_round_rows = slots / 3 * pack;
    rows.fresh_first = std::min(shape_.live, free_slots / 3 * pack);
    int slope_left = shape_.states - rows.slope_first;
    rows.slope_rounds = ceil_div(slope_left, slots * pack);
    int leftover = rows.slope_rounds * slots - ceil_div(slope_left, pack);
    rows.fresh_slope = std::min(shape_.live - rows.fresh_first, leftover / 3 * pack);
    rows.fresh_rounds = ceil_div(shape_.live - rows.fresh_first - rows.fresh_slope, rows.fresh_round_rows);
    bool monitors = costs_.dense_monitor_rows && shape_.states + shape_.live <= slots;
    rows.change_rounds = monitors ? 0 : ceil_div(shape_.live, slots * pack);
    int output_slots = ceil_div(shape_.outputs, pack);
    rows.scrub_rows = costs_.scrub_on_outputs ? std::max(0, slots - output_slots) / 3 * pack : 0;
    return rows;
}

// Shifts, identities and gain, and with packing one column mask a sparse round for the second row of a slot
int LaneSchedule::header_words() const
{
    RowLayout rows = layout();
    int masks = costs_.packing > 1 ? rows.slope_rounds + rows.fresh_rounds + rows.change_rounds + 1 : 0;
    return costs_.header_words + masks;
}

// Words of one set in every coefficient memory: header, dense rounds, slope, fresh, change and output rounds
int LaneSchedule::set_words() const
{
    RowLayout rows = layout();
    int rounds = rows.slope_rounds + rows.fresh_rounds + rows.change_rounds + 1;
    return header_words() + rows.dense_rounds * first_round_cycles() + rounds * round_cycles();
}

int LaneSchedule::sets_held() const
{
    return std::min(costs_.max_sets, costs_.memory_words / set_words());
}

// Rounds a pass issues when its changed monitors share as few fresh rounds as they can
int LaneSchedule::pass_rounds(int changed) const
{
    RowLayout rows = layout();
    int fresh = std::max(0, std::min(changed, shape_.live) - rows.fresh_first - rows.fresh_slope);
    if (!costs_.grouped_fresh) fresh = std::min(changed, rows.fresh_rounds);
    else fresh = ceil_div(fresh, rows.fresh_round_rows);
    return rows.dense_rounds + rows.slope_rounds + fresh + rows.change_rounds;
}

// Row 12 of a 13-state set is summed in one extra cycle, in which every pair multiplies its words of that row
// by the two operands it held back from its own cycle of the round, and an adder tree adds the products.
int LaneSchedule::held_operand_cycles() const
{
    return costs_.columns == 2 && shape_.states > costs_.pairs ? 1 : 0;
}

// u(t), du and x, columns a cycle
int LaneSchedule::first_round_cycles() const
{
    return ceil_div(shape_.states + 2 * shape_.sources, costs_.columns) + held_operand_cycles();
}

// u(t) and x, or du and dx
int LaneSchedule::round_cycles() const { return ceil_div(shape_.states + shape_.sources, costs_.columns); }

// Rows read their terms in operand order, so a slot ends no earlier than the cycle after the last operand of a
// vector written into the files two a cycle.
int LaneSchedule::file_cycles() const
{
    return std::max(costs_.slot_cycles, ceil_div(shape_.states, 2) + 1);
}

// g with u(t), then dx tau on every state, then ec g
int LaneSchedule::rollback_cycles() const { return 3 + held_operand_cycles(); }

int LaneSchedule::rollback_products() const { return 1 + 2 * shape_.sources + 4 * shape_.states; }

int LaneSchedule::row_ready(int last, int rows_before, int rows) const
{
    return last + costs_.row_latency + ceil_div(rows_before + rows, costs_.shifters) - 1;
}

// Cycle of the step in which a set flipped at the step start is known. The step before judges its end-carried
// and scrubbed monitor values and looks the flipped vector up after its publish, and the cycle of that idle step
// counts on into this one, whose cycle 1 follows its publish by two cycles.
int LaneSchedule::start_flip_ready() const
{
    ScheduleCosts plain = costs_;
    plain.window = 1000;
    LaneSchedule before(shape_, plain);
    StepTiming idle = before.run(StepScript{});
    return std::max(1, idle.start_judged + costs_.lookup - idle.publish - 1);
}

// ----------------------------------------------------------------------------
// One pass
// ----------------------------------------------------------------------------
PassTimes LaneSchedule::schedule_pass(Run& run, const Entry& entry, int segment) const
{
    const int n = shape_.states, m = shape_.sources, d = shape_.live;
    const int columns = costs_.columns;
    const bool dense_change = dense_monitors();
    PassTimes pass;
    pass.at_start = entry.at_start;

    const RowLayout rows = layout();

    // dense rounds: state rows, dense monitor-change rows and extension words, then slope and fresh rows on the
    // slots left in the last round, whose results leave the shifters in the order dense, monitor change, fresh,
    // slope
    int ready = std::max({entry.set_ready, entry.u_ready, entry.x_ready - 2 * m / columns});
    int last = 0;
    for (int round = 0; round < rows.dense_rounds; ++round) {
        int group = run.group();
        int first = run.table.reserve(ready, first_round_cycles(), group);
        last = first + first_round_cycles() - 1;
        pass.groups.push_back(group);
        if (round == 0) pass.issue = first;
        std::string name = round == 0 ? "dense" : rows.extension_round ? "extension" : "dense " + std::to_string(round + 1);
        int done = row_ready(last, 0, std::min(n, rows.slots));
        if (shape_.extended > 0) done += costs_.fresh_combine;
        run.stage(name, segment, first, last, done);
    }
    pass.dx_first = last + costs_.row_latency + (shape_.extended > 0 ? costs_.fresh_combine : 0);
    pass.dx_all = row_ready(last, 0, rows.dense_rounds > 1 ? std::min(n, rows.slots) : n);
    if (shape_.extended > 0) pass.dx_all += costs_.fresh_combine;
    int rows_before = rows.dense_rounds > 1 ? 0 : n;
    if (dense_change) {
        pass.dy_all = row_ready(last, rows_before, d);
        rows_before += d;
    }
    int fresh_first_ready = row_ready(last, rows_before, rows.fresh_first) + costs_.fresh_combine;
    rows_before += rows.fresh_first;
    int slope_ready = rows.slope_first > 0 ? row_ready(last, rows_before, rows.slope_first) : 0;

    // Changed monitors are placed in the slots of the dense round first, then the last slope round, then as few
    // fresh rounds as hold them, because the generator puts the monitors that change together in one round.
    // Without grouping they are taken to lie in separate fresh rounds first, the latest arrangement.
    int changed = std::min(entry.fresh, d);
    int fresh_rounds = 0;
    bool slope_fresh = false;
    int fresh_ready = entry.carried_ready;
    if (costs_.grouped_fresh) {
        int left = changed;
        int in_first = std::min(left, rows.fresh_first);
        left -= in_first;
        if (in_first > 0) fresh_ready = std::max(fresh_ready, fresh_first_ready);
        int in_slope = std::min(left, rows.fresh_slope);
        left -= in_slope;
        slope_fresh = in_slope > 0;
        fresh_rounds = ceil_div(left, rows.fresh_round_rows);
    } else {
        fresh_rounds = std::min(changed, rows.fresh_rounds);
        int left = changed - fresh_rounds;
        slope_fresh = left > 0 && rows.fresh_slope > 0;
        if (slope_fresh) left -= std::min(left, rows.fresh_slope);
        if (left > 0) fresh_ready = std::max(fresh_ready, fresh_first_ready);
    }

    int ready_round = costs_.operand_file ? last + 1
                                          : std::max({entry.set_ready, entry.u_ready, entry.x_ready - m / columns});
    int round_length = costs_.operand_file ? costs_.slot_cycles : round_cycles();
    int slope_round_rows = n - rows.slope_first;
    auto slope_round = [&](int index) {
        int group = run.group();
        int round_first = run.table.reserve(ready_round, round_length, group);
        int round_last = round_first + round_length - 1;
        pass.groups.push_back(group);
        int count = std::min(rows.slots * costs_.packing, slope_round_rows - (index - 1) * rows.slots * costs_.packing);
        int done = row_ready(round_last, 0, count);
        slope_ready = std::max(slope_ready, done);
        if (index == rows.slope_rounds && slope_fresh) {
            int ready_fresh = row_ready(round_last, count, rows.fresh_slope) + costs_.fresh_combine;
            fresh_ready = std::max(fresh_ready, ready_fresh);
            done = std::max(done, ready_fresh);
        }
        run.stage("slope " + std::to_string(index), segment, round_first, round_last, done);
    };
    auto fresh_round = [&](int index) {
        int group = run.group();
        int round_first = run.table.reserve(ready_round, round_length, group);
        int round_last = round_first + round_length - 1;
        pass.groups.push_back(group);
        int done = row_ready(round_last, 0, rows.fresh_round_rows) + costs_.fresh_combine;
        fresh_ready = std::max(fresh_ready, done);
        run.stage("fresh " + std::to_string(index), segment, round_first, round_last, done);
    };

    // rounds that hold changed monitors, the monitor change, then the other slope rounds
    if (slope_fresh) slope_round(rows.slope_rounds);
    for (int index = 1; index <= fresh_rounds; ++index) fresh_round(index);
    if (!dense_change) {
        int change_length = costs_.operand_file ? file_cycles() : round_cycles();
        int change_ready = costs_.operand_file ? pass.dx_first : pass.dx_first - m / columns;
        for (int round = 0; round < rows.change_rounds; ++round) {
            int group = run.group();
            int change_first = run.table.reserve(change_ready, change_length, group);
            int change_last = change_first + change_length - 1;
            pass.groups.push_back(group);
            int count = std::min(rows.slots * costs_.packing, d - round * rows.slots * costs_.packing);
            pass.dy_all = row_ready(change_last, 0, count);
            run.stage(round == 0 ? "change" : "change " + std::to_string(round + 1), segment, change_first,
                      change_last, pass.dy_all);
        }
    }
    // slope rounds that hold no changed monitor, then the carried monitors of the segment before
    for (int index = 1; index <= rows.slope_rounds; ++index)
        if (!(slope_fresh && index == rows.slope_rounds)) slope_round(index);
    pass.s_ready = std::max(slope_ready, pass.dx_all);
    pass.ec_ready = pass.s_ready + costs_.difference;
    if (entry.carried > 0) {
        int bend = entry.bend_done > 0 ? entry.bend_done : schedule_bend(run, entry.bend_ready, segment - 1);
        fresh_ready = std::max(fresh_ready, schedule_carry(run, std::max(bend, entry.carry_ready), entry.carried,
                                                           true, segment - 1, "carry"));
    }
    pass.y0_ready = fresh_ready;

    // judgement of every live monitor, and the test against the known time
    int test_group = run.group();
    int test_first = run.table.reserve(std::max(pass.dy_all, pass.y0_ready), 1, test_group);
    pass.groups.push_back(test_group);
    pass.test_ready = test_first + costs_.test_latency;
    run.stage("test", segment, test_first, test_first, pass.test_ready);
    pass.judge = std::max(pass.dy_all, pass.y0_ready) + costs_.judge;
    run.stage("judge", segment, pass.judge - costs_.judge, pass.judge - 1, pass.judge);
    pass.decision = std::max(pass.judge, pass.test_ready);
    if (entry.first) pass.decision = std::max(pass.decision, run.token);
    run.stage("decision", segment, pass.decision, pass.decision, pass.decision);

    return pass;
}

// ----------------------------------------------------------------------------
// Rollback and finish
// ----------------------------------------------------------------------------
// Monitor curvature C ec on the words of the monitor-change rows, with zero on the du columns
int LaneSchedule::schedule_bend(Run& run, int ready, int segment) const
{
    int bend = 0;
    int rounds = std::max(1, layout().change_rounds);
    for (int round = 0; round < rounds; ++round) {
        int group = run.group();
        int first = run.table.reserve(ready - shape_.sources / costs_.columns, round_cycles(), group);
        int last = first + round_cycles() - 1;
        int count = std::min(layout().slots * costs_.packing, shape_.live - round * layout().slots * costs_.packing);
        bend = std::max(bend, row_ready(last, 0, std::max(count, 1)));
        run.stage(round == 0 ? "bend" : "bend " + std::to_string(round + 1), segment, first, last, bend);
    }
    return bend;
}

// Carried monitors move along their own parabola, y0 + dy f - C ec g, which needs four products each, or along
// a line when the segment starts at the step start and ends at the step end (g = 0).
int LaneSchedule::schedule_carry(Run& run, int ready, int carried, bool curved, int segment,
                                 const std::string& name) const
{
    int products = (curved ? 4 : 2) * carried;
    int length = ceil_div(products, costs_.multipliers);
    int first = run.table.reserve(ready, length, run.group());
    int done = first + length - 1 + costs_.carry_latency;
    run.stage(name, segment, first, first + length - 1, done);
    return done;
}

// A finish from a pass that starts at the step start has g = 0, so it adds dx and needs no ec.
int LaneSchedule::finish_ready(const PassTimes& pass) const
{
    return costs_.whole_step_finish && pass.at_start ? pass.dx_all : pass.ec_ready;
}

int LaneSchedule::schedule_rollback(Run& run, int ready, int carried, const PassTimes& pass, int segment,
                                    Entry& next, const std::string& name) const
{
    int group = run.group();
    int first = run.table.reserve(ready, rollback_cycles(), group);
    next.x_ready = first + costs_.rollback_weight + costs_.rollback_tail + held_operand_cycles();
    next.u_ready = first + costs_.source_lead;
    next.at_start = false;
    run.stage(name, segment, first, first + rollback_cycles() - 1, next.x_ready);

    // The bend of the carried monitors is issued in the first free cycles after ec, which are those the division
    // leaves idle or else those right after the rollback, ahead of the next pass, because the judgement of that
    // pass waits for the carried values.
    next.bend_done = 0;
    if (costs_.early_bend && carried > 0) next.bend_done = schedule_bend(run, pass.ec_ready, segment);
    // the carried monitors are moved by the next pass, after its monitor change
    next.carried_ready = next.x_ready;
    next.carried = carried;
    next.bend_ready = pass.ec_ready;
    next.carry_ready = std::max(pass.dy_all, first);
    return group;
}

// Rollback to the step end, output round with the scrub rows of the next step on its free slots, and the end
// carry of every monitor, whose values the start judgement of the next step takes.
int LaneSchedule::schedule_finish(Run& run, int ready, const PassTimes& pass, int segment) const
{
    int group = run.group();
    int first = run.table.reserve(ready, rollback_cycles(), group);
    int x_end = first + costs_.rollback_weight + costs_.rollback_tail + held_operand_cycles();
    run.stage("finish", segment, first, first + rollback_cycles() - 1, x_end);

    int output_group = run.group();
    int output_length = costs_.operand_file ? file_cycles() : round_cycles();
    int output_ready = costs_.operand_file ? x_end : x_end - shape_.sources / costs_.columns;
    int output_first = run.table.reserve(output_ready, output_length, output_group);
    int output_last = output_first + output_length - 1;
    int outputs = row_ready(output_last, 0, shape_.outputs);
    run.stage("output", segment, output_first, output_last, outputs);
    int judged_from = outputs;
    int scrubbed = std::min({run.scrub, layout().scrub_rows, shape_.live});
    if (scrubbed > 0) {
        judged_from = row_ready(output_last, shape_.outputs, scrubbed) + costs_.fresh_combine;
        run.stage("scrub", segment, output_first, output_last, judged_from);
    }

    if (shape_.live > 0) {
        int carry_ready = std::max(pass.dy_all, first);
        if (!pass.at_start) carry_ready = std::max(carry_ready, schedule_bend(run, pass.ec_ready, segment));
        int carried = schedule_carry(run, carry_ready, shape_.live, !pass.at_start, segment, "end carry");
        judged_from = std::max(judged_from, carried);
    }
    run.timing.start_judged = judged_from + costs_.judge;
    return outputs;
}

// ----------------------------------------------------------------------------
// Budget checks
// ----------------------------------------------------------------------------
// Publish cycle of a pass issued now, its decision, and the finish from its segment. A division needs no room
// here, because the event it times is checked at the pick and cut there when its own pass does not fit.
int LaneSchedule::reserve(const Run& run, const Entry& entry, int segment, bool speculated) const
{
    if (!costs_.budget_check) return 0;
    Run trial = run;
    PassTimes pass = schedule_pass(trial, entry, segment);
    int from = speculated ? std::max(finish_ready(pass), entry.confirmed) : std::max(pass.decision, finish_ready(pass));
    int outputs = schedule_finish(trial, from, pass, segment);
    return std::max(pass.decision + 1, outputs);
}

// Publish cycle of the pass that a diode event would issue, by the same rule
int LaneSchedule::event_reserve(const Run& run, const PassTimes& pass, int tau_ready, int changed, int set_ready,
                                int segment) const
{
    Run trial = run;
    Entry next;
    schedule_rollback(trial, std::max(tau_ready, pass.ec_ready), shape_.live - changed, pass, segment, next,
                      "rollback");
    next.set_ready = set_ready;
    next.fresh = changed;
    return reserve(trial, next, segment + 1);
}

// ----------------------------------------------------------------------------
// Step
// ----------------------------------------------------------------------------
StepTiming LaneSchedule::run(const StepScript& script) const
{
    const int d = shape_.live;
    Run run;
    run.timing.deadline = costs_.window - script.start_offset;
    run.token = std::max(1, costs_.token - script.start_offset);
    const int deadline = run.timing.deadline;

    // Scrub rows that found a slot in the output round of the step before are fresh at the step start.
    run.scrub = script.scrub;
    Entry entry;
    entry.fresh = std::min(std::max(0, script.scrub - layout().scrub_rows), d);
    entry.first = true;
    int segment = 0;
    int next_event = 0;
    int retries_left = script.first_retries;
    int event_retries = 0;

    // A monitor with the wrong sign at the step start is found by the step before from its end-carried values,
    // so the first pass is issued in the flipped set, which is an event at the step start.
    if (costs_.start_judgement && retries_left > 0 && d > 0) {
        entry.set_ready = start_flip_ready();
        entry.fresh = std::min(entry.fresh + 1, d);
        --retries_left;
        ++run.timing.retries;
        ++run.timing.events;
        ++event_retries;
        run.stage("start flip", segment, 1, entry.set_ready - 1, entry.set_ready);
    }
    // The first pass is not checked, because nothing else can be published. A step whose first pass and
    // finish do not fit started too late, and it is reported.
    run.timing.first_fits = reserve(run, entry, segment, costs_.speculate) <= deadline;
    PassTimes pass = schedule_pass(run, entry, segment);

    // A cut step is finished from its last accepted segment, or else from the first pass without its check.
    PassTimes accepted = pass;
    auto finish_from_accepted = [&](int from, StepEnd end) {
        int outputs = schedule_finish(run, std::max(from, finish_ready(accepted)), accepted, segment);
        run.timing.publish = std::max(from + 1, outputs);
        run.timing.end = end;
        run.stage("publish", segment, run.timing.publish, run.timing.publish, run.timing.publish);
    };

    for (;;) {
        const int decision = pass.decision;
        const bool consistent = retries_left == 0;
        const bool more = next_event < static_cast<int>(script.events.size());
        const bool room = run.timing.events < costs_.event_limit;
        int pending_gate = -1;
        if (room)
            for (int k = next_event; k < static_cast<int>(script.events.size()); ++k)
                if (script.events[k].kind == EventKind::gate) {
                    pending_gate = k;
                    break;
                }

        // speculation on the known time: the next gate record, or else the end of the step
        std::vector<int> speculative;
        const size_t speculative_stages = run.timing.stages.size();
        bool gate_pass = false;
        Entry gate_entry;
        PassTimes gate_times;
        int finish_outputs = 0;
        // A gate pass that would not fit is not speculated, and the finish is speculated in its place.
        if (costs_.speculate) {
            int before = run.next_group;
            if (pending_gate >= 0) {
                const ScriptEvent& gate = script.events[pending_gate];
                int carried = d - std::min(gate.changed, d);
                Run trial = run;
                schedule_rollback(trial, std::max(pass.ec_ready, entry.confirmed), carried, pass, segment,
                                  gate_entry, "spec rollback");
                gate_entry.set_ready = gate_entry.u_ready - costs_.source_lead;
                gate_entry.fresh = std::min(gate.changed, d);
                if (reserve(trial, gate_entry, segment + 1) <= deadline) {
                    run = trial;
                    gate_times = schedule_pass(run, gate_entry, segment + 1);
                    gate_pass = true;
                }
            }
            if (!gate_pass)
                finish_outputs = schedule_finish(run, std::max(finish_ready(pass), entry.confirmed), pass, segment);
            for (int group = before; group < run.next_group; ++group) speculative.push_back(group);
        }
        auto speculated_finish_stands = [&](StepEnd end) {
            run.timing.publish = std::max(decision + 1, finish_outputs);
            run.timing.end = end;
            run.stage("publish", segment, run.timing.publish, run.timing.publish, run.timing.publish);
        };

        // inconsistent pass: flip, look up and pass again at the same point
        if (!consistent) {
            run.drop(speculative, speculative_stages, decision, segment);
            --retries_left;
            ++run.timing.retries;
            ++event_retries;
            if (event_retries > costs_.retry_limit) {
                finish_from_accepted(decision, StepEnd::cut_retry);
                return run.timing;
            }
            Entry retry = entry;
            retry.first = false;
            retry.carried = 0;
            retry.carried_ready = pass.y0_ready;
            retry.set_ready = decision + costs_.lookup;
            retry.fresh = std::min(1, d);
            if (reserve(run, retry, segment + 1) > deadline) {
                finish_from_accepted(decision, StepEnd::cut_cycles);
                return run.timing;
            }
            entry = retry;
            ++segment;
            pass = schedule_pass(run, entry, segment);
            continue;
        }

        accepted = pass;

        // no event left: the speculated finish stands
        if (!more) {
            if (!costs_.speculate)
                finish_outputs = schedule_finish(run, std::max(decision, finish_ready(pass)), pass, segment);
            run.timing.publish = std::max(decision + 1, finish_outputs);
            run.timing.end = StepEnd::finish;
            run.stage("publish", segment, run.timing.publish, run.timing.publish, run.timing.publish);
            return run.timing;
        }

        const ScriptEvent& event = script.events[next_event];
        if (!room) {
            // a fourth event: the finish speculated from this segment stands, the step is cut
            if (!costs_.speculate) {
                finish_from_accepted(decision, StepEnd::cut_fourth);
                return run.timing;
            }
            speculated_finish_stands(StepEnd::cut_fourth);
            return run.timing;
        }

        if (event.kind == EventKind::gate) {
            if (!costs_.speculate) {
                if (event_reserve(run, pass, decision, std::min(event.changed, d), decision, segment) > deadline) {
                    finish_from_accepted(decision, StepEnd::cut_cycles);
                    return run.timing;
                }
                Entry next;
                int carried = d - std::min(event.changed, d);
                schedule_rollback(run, std::max(decision, pass.ec_ready), carried, pass, segment, next,
                                  "rollback");
                next.set_ready = decision;
                next.fresh = std::min(event.changed, d);
                gate_entry = next;
                gate_times = schedule_pass(run, gate_entry, segment + 1);
                gate_pass = true;
            }
            if (!gate_pass) {
                speculated_finish_stands(StepEnd::cut_cycles);
                return run.timing;
            }
            ++run.timing.events;
            ++next_event;
            retries_left = event.retries;
            event_retries = 0;
            entry = gate_entry;
            entry.first = false;
            entry.confirmed = decision;
            ++segment;
            pass = gate_times;
            continue;
        }

        // A diode event whose pass would not fit even with the first division is not taken, and a speculated
        // finish then stands.
        if (costs_.speculate && !gate_pass && costs_.budget_check) {
            Run trial = run;
            trial.drop(speculative, speculative_stages, decision, segment);
            int trial_tau = pass.judge + costs_.pick + costs_.divide;
            int trial_flips = trial_tau - costs_.divide;
            if (event.kind == EventKind::pair) trial_flips = trial_tau + costs_.test_latency;
            if (event_reserve(trial, pass, trial_tau, std::min(event.changed, d), trial_flips + costs_.lookup,
                              segment) > deadline) {
                speculated_finish_stands(StepEnd::cut_cycles);
                return run.timing;
            }
        }

        // diode event: the speculation is dropped, the divider times the lowest crossing monitor
        run.drop(speculative, speculative_stages, decision, segment);
        int tau = pass.judge + costs_.pick + costs_.divide;
        if (event.crossings > 1 && costs_.budget_check) {
            // the test shows more than one monitor before the known time, so a settle follows the division
            Run trial = run;
            trial.timing.stages.clear();
            if (schedule_finish(trial, std::max(tau, finish_ready(pass)), pass, segment) > deadline) {
                finish_from_accepted(decision, StepEnd::cut_cycles);
                return run.timing;
            }
        }
        run.stage("divide", segment, pass.judge, tau - 1, tau);
        for (int round = 1; round < event.crossings; ++round) {
            // another monitor crosses earlier: test every monitor against this time, divide the earliest
            Run trial = run;
            trial.timing.stages.clear();
            int trial_test = trial.table.reserve(tau, 1, trial.group());
            int trial_tau = trial_test + costs_.test_latency + costs_.pick + costs_.divide;
            int trial_publish = std::max(trial_tau, schedule_finish(trial, std::max(trial_tau, finish_ready(pass)),
                                                                    pass, segment));
            if (costs_.budget_check && trial_publish > deadline) {
                finish_from_accepted(tau, StepEnd::cut_cycles);
                return run.timing;
            }
            int test = run.table.reserve(tau, 1, run.group());
            int settle = test + costs_.test_latency;
            tau = settle + costs_.pick + costs_.divide;
            run.stage("settle", segment, test, tau - 1, tau);
        }
        int pick = tau - costs_.divide;
        int flips_known = pick;
        if (event.kind == EventKind::pair) {
            // every monitor is tested against the winner's time, and those that cross at it flip with the winner
            Run trial = run;
            int tie_test = trial.table.reserve(tau, 1, trial.group());
            flips_known = tie_test + costs_.test_latency;
            if (event_reserve(trial, pass, tau, std::min(event.changed, d), flips_known + costs_.lookup, segment) >
                deadline) {
                finish_from_accepted(pick, StepEnd::cut_cycles);
                return run.timing;
            }
            run.table.reserve(tau, 1, run.group());
            run.stage("tie", segment, tie_test, tie_test, flips_known);
        }
        if (event_reserve(run, pass, tau, std::min(event.changed, d), flips_known + costs_.lookup, segment) >
            deadline) {
            finish_from_accepted(pick, StepEnd::cut_cycles);
            return run.timing;
        }
        Entry next;
        schedule_rollback(run, std::max(tau, pass.ec_ready), d - std::min(event.changed, d), pass, segment, next,
                          "rollback");
        next.set_ready = flips_known + costs_.lookup;
        next.fresh = std::min(event.changed, d);
        ++run.timing.events;
        ++next_event;
        retries_left = event.retries;
        event_retries = 0;
        entry = next;
        ++segment;
        pass = schedule_pass(run, entry, segment);
    }
}

// ----------------------------------------------------------------------------
// Capacity
// ----------------------------------------------------------------------------
StepScript capacity_script(Mix mix, int events, int changed, int retries, bool paired)
{
    StepScript script;
    const EventKind diode = paired ? EventKind::pair : EventKind::diode;
    for (int k = 0; k < events; ++k) {
        ScriptEvent event;
        if (mix == Mix::gate) event.kind = EventKind::gate;
        else if (mix == Mix::diode) event.kind = diode;
        else event.kind = k % 2 == 0 ? EventKind::gate : diode;
        event.changed = changed;
        event.retries = retries;
        script.events.push_back(event);
    }
    return script;
}

Capacity capacity(const LaneSchedule& lane, Mix mix, int changed, int retries, bool paired)
{
    StepTiming timing = lane.run(capacity_script(mix, lane.costs().event_limit, changed, retries, paired));
    return Capacity{timing.events, timing.publish, timing.end};
}

}  // namespace grassbird

// ============================================================================
// Lean lane
// ============================================================================
namespace grassbird {

namespace {

int ceil_div_lean(int a, int b) { return (a + b - 1) / b; }

}  // namespace

// ----------------------------------------------------------------------------
// Pass entry and times
// ----------------------------------------------------------------------------
struct LeanEntry {
    int x_ready = 1;
    int u_ready = 1;
    int set_ready = 1;
    int carried_ready = 1;
    int fresh = 0;
    int confirmed = 0;
    bool first = false;
    bool at_start = true;
};

struct LeanPass {
    int index = 0;
    int issue = 0;
    int dx_all = 0;
    int dy_all = 0;
    int y0_all = 0;
    int ec_ready = 0;
    int judged = 0;
    int test_ready = 0;
    int decision = 0;
    bool at_start = true;
    bool first = false;
    std::vector<int> groups;
};

// A row of a round leaves the pair accumulator into the read port, two shifter stages follow, and the shifters
// take `shifters` rows a cycle. Rows of a dropped speculation are squashed.
struct LeanSchedule::Run {
    IssueTable table;
    std::vector<std::pair<int, int>> shifted;
    StepTiming timing;
    int next_group = 1;
    int token = 1;
    int scrub = 0;
    int passes = 0;
    LeanPass accepted;
    bool accepted_rows = true;
    int held = -1;
    int pending_pass = -1;
    int pending_ready = 0;
    int pending_group = 0;
    int pending_segment = 0;
    int pending_latency = 0;
    std::map<int, int> tests;
    int rate = 2;
    bool sum_rule = true;
    struct Hold {
        int pair, read, group;
    };
    std::vector<Hold> holds;

    int group() { return next_group++; }

    // A round loads the sum register of every pair that holds one of its rows with its last column, four
    // cycles after that column's issue, so it may not end before the rows of the round before are read.
    int take_round(int ready, int length, int group, int first_pair, int count, int load = 4)
    {
        int bound = ready;
        if (!sum_rule) return take(bound, length, group);
        for (const Hold& hold : holds)
            if (hold.pair >= first_pair && hold.pair < first_pair + count)
                bound = std::max(bound, hold.read - load - (length - 1));
        return take(bound, length, group);
    }
    // A row leaves its sum registers through the read port, and they hold it until then.
    int read(int earliest, int group, int first_pair, int count)
    {
        int cycle = shift(earliest, rate, group);
        for (int pair = first_pair; pair < first_pair + count; ++pair) holds.push_back(Hold{pair, cycle, group});
        return cycle;
    }

    // The known-time test of a pass waits for the array like any group, so a round that is ready before it is
    // issued first, and one that becomes ready later waits for it.
    int take(int ready, int length, int group)
    {
        if (pending_pass >= 0 && table.find(ready, length) >= pending_ready) settle();
        return table.reserve(ready, length, group);
    }
    void settle()
    {
        if (pending_pass < 0) return;
        int issue = table.reserve(pending_ready, 1, pending_group);
        tests[pending_pass] = issue;
        stage("test", pending_segment, issue, issue, issue + pending_latency);
        pending_pass = -1;
    }
    void stage(const std::string& name, int segment, int first, int last, int ready)
    {
        timing.stages.push_back(Stage{name, segment, first, last, ready});
    }
    int shift(int earliest, int rate, int group)
    {
        for (int cycle = earliest;; ++cycle) {
            int used = 0;
            for (const auto& row : shifted)
                if (row.first == cycle) ++used;
            if (used < rate) {
                shifted.emplace_back(cycle, group);
                return cycle;
            }
        }
    }
    void drop(const std::vector<int>& groups, size_t first_stage, int from, int segment)
    {
        for (int group : groups) {
            if (pending_pass >= 0 && group == pending_group) pending_pass = -1;
            table.release(group, from);
            shifted.erase(std::remove_if(shifted.begin(), shifted.end(),
                                         [&](const std::pair<int, int>& row) {
                                             return row.second == group && row.first >= from;
                                         }),
                          shifted.end());
            holds.erase(std::remove_if(holds.begin(), holds.end(),
                                       [&](const Hold& hold) { return hold.group == group && hold.read >= from; }),
                        holds.end());
        }
        if (groups.empty()) return;
        for (size_t k = first_stage; k < timing.stages.size(); ++k)
            if (timing.stages[k].name.rfind("dropped ", 0) != 0)
                timing.stages[k].name = "dropped " + timing.stages[k].name;
        stage("drop", segment, from, from, from);
    }
};

// ----------------------------------------------------------------------------
// Layout
// ----------------------------------------------------------------------------
LeanSchedule::LeanSchedule(LaneShape shape, LeanCosts costs) : shape_(shape), costs_(costs)
{
    if (shape_.states < 1 || shape_.states > costs_.pairs + 1) throw std::invalid_argument("states must be 1 to 13");
    if (shape_.sources < 0 || shape_.sources > 4) throw std::invalid_argument("sources must be 0 to 4");
    if (shape_.live < 0 || shape_.live > costs_.pairs) throw std::invalid_argument("live monitors must be 0 to 12");
    if (shape_.outputs < 1 || shape_.outputs > 4) throw std::invalid_argument("outputs must be 1 to 4");
    if (shape_.extended < 0 || shape_.extended > shape_.states)
        throw std::invalid_argument("extended rows must be 0 to the states");
}

int LeanSchedule::held_operand_cycles() const { return shape_.states > costs_.pairs ? 1 : 0; }

// Dense rows take the first slots of the dense round, then the dense monitor-change rows, the extension words,
// the fresh rows of the monitors (three slots each) and the slope rows. Slope rows that are left take slope
// rounds, and fresh rows that are left take fresh rounds of four.
LeanLayout LeanSchedule::layout() const
{
    const int n = shape_.states, m = shape_.sources, d = shape_.live;
    LeanLayout rows;
    rows.slots = costs_.pairs;
    rows.dense_cycles = ceil_div_lean(n + 2 * m, costs_.columns) + held_operand_cycles();
    rows.sparse_cycles = ceil_div_lean(n + m, costs_.columns);
    const int state_slots = std::min(n, rows.slots);
    rows.dense_change = state_slots + d <= rows.slots;
    int free_slots = rows.slots - state_slots - (rows.dense_change ? d : 0);
    int extension = costs_.extension_words ? std::min(shape_.extended, rows.slots) : 0;
    if (extension > 0 && extension <= free_slots) {
        rows.extension_dense = extension;
        free_slots -= extension;
    } else if (extension > 0) {
        rows.extension_round = true;
    }
    rows.fresh_dense = std::min(d, free_slots / costs_.fresh_slots);
    free_slots -= rows.fresh_dense * costs_.fresh_slots;
    if (costs_.slope_rows) {
        rows.slope_dense = std::min(n, free_slots);
        rows.slope_rounds = ceil_div_lean(n - rows.slope_dense, rows.slots);
    }
    rows.fresh_round_rows = rows.slots / costs_.fresh_slots;
    rows.fresh_rounds = ceil_div_lean(d - rows.fresh_dense, rows.fresh_round_rows);
    rows.scrub_rows = std::max(0, rows.slots - std::min(shape_.outputs, costs_.outputs_rows)) / costs_.fresh_slots;
    return rows;
}

// Every round of a set has one descriptor word in every coefficient memory (the role and shift of the pair's
// row), and one more word holds the identities and refresh intervals of the monitors.
int LeanSchedule::header_words() const
{
    const LeanLayout rows = layout();
    return 1 + (rows.extension_round ? 1 : 0) + (rows.dense_change ? 0 : 1) + rows.fresh_rounds + rows.slope_rounds +
           1 + 1;
}

// Words of one set in every coefficient memory, a word for every cycle of every round and the header
int LeanSchedule::set_words() const
{
    const LeanLayout rows = layout();
    return rows.dense_cycles * (rows.extension_round ? 2 : 1) + (rows.dense_change ? 0 : rows.sparse_cycles) +
           (rows.fresh_rounds + rows.slope_rounds + 1) * rows.sparse_cycles + header_words();
}

// Sets packed one after another, so the sequencer forms the base word as the set index times the set's words
int LeanSchedule::sets_held() const { return std::min(32, 1024 / set_words()); }

int LeanSchedule::changed_monitors(int changed) const
{
    return costs_.fresh_unchanged ? shape_.live : std::max(0, std::min(changed, shape_.live));
}

int LeanSchedule::pass_rounds(int changed) const
{
    LeanLayout rows = layout();
    int fresh = ceil_div_lean(std::max(0, changed_monitors(changed) - rows.fresh_dense), rows.fresh_round_rows);
    return 1 + (rows.extension_round ? 1 : 0) + (rows.dense_change ? 0 : 1) + fresh + rows.slope_rounds;
}

// Local products of a rollback: every state on its own pair, the sources and the thirteenth state on the pairs
// with the least work, and carried monitors on the pairs that hold their change rows.
int LeanSchedule::rollback_cycles(int carried) const
{
    const int n = shape_.states, m = shape_.sources;
    std::vector<int> load(costs_.pairs, 0);
    for (int i = 0; i < std::min(n, costs_.pairs); ++i) ++load[i];
    const bool dense_change = layout().dense_change;
    for (int k = shape_.live - carried; k < shape_.live; ++k)
        ++load[dense_change ? std::min(n, costs_.pairs) + k : k];
    int floating = m + (n > costs_.pairs ? 1 : 0);
    for (int k = 0; k < floating; ++k) ++*std::min_element(load.begin(), load.end());
    return *std::max_element(load.begin(), load.end());
}

// Cycle of the step in which a set flipped at the step start is known, from the end values that an idle step
// of the same shape judges after its publish. Cycle 1 of a step follows the publish of the step before by two
// cycles.
int LeanSchedule::start_flip_ready() const
{
    LeanCosts plain = costs_;
    plain.window = 1000;
    LeanSchedule before(shape_, plain);
    StepTiming idle = before.run(StepScript{});
    return std::max(1, idle.start_judged + costs_.lookup - idle.publish - 1);
}

// ----------------------------------------------------------------------------
// One pass
// ----------------------------------------------------------------------------
// fresh_before is the number of fresh rounds issued ahead of a sparse change round. With finish_gap the round
// program leaves the first issue cycle after dx is usable to the finish of the segment, ahead of the fresh rounds
// that follow the change round.
LeanPass LeanSchedule::schedule_pass(Run& run, const LeanEntry& entry, int segment, int fresh_before,
                                     bool finish_gap) const
{
    const int n = shape_.states, m = shape_.sources, d = shape_.live;
    const int lead = costs_.operand_lead;
    const int accumulated = costs_.row_latency - 3;
    const int out = 3;
    const LeanLayout rows = layout();
    const int changed = std::min(changed_monitors(entry.fresh), d);
    LeanPass pass;
    pass.at_start = entry.at_start;

    std::vector<int> y0(d, entry.first ? 1 : entry.carried_ready);
    std::vector<int> dy(d, 0);
    int s_all = 0;

    // dense round: u(t) and du, then x, two columns a cycle
    int ready = std::max({entry.set_ready, entry.u_ready - lead, entry.x_ready - lead - m});
    int group = run.group();
    const int state_slots = std::min(n, rows.slots);
    const int change_base = state_slots;
    const int fresh_base = state_slots + (rows.dense_change ? d : 0) + rows.extension_dense;
    const int slope_base = fresh_base + rows.fresh_dense * costs_.fresh_slots;
    const int dense_pairs = std::min(rows.slots, slope_base + rows.slope_dense);
    int first = run.take_round(ready, rows.dense_cycles, group, 0, dense_pairs, 4 - held_operand_cycles());
    int last = first + rows.dense_cycles - 1;
    pass.groups.push_back(group);
    pass.issue = first;
    run.stage("dense", segment, first, last, last + costs_.row_latency);
    int dense_group = group;
    int dense_last = last;

    // extension round on the same operand vector, whose words join the state rows before the shift
    int state_last = last;
    int state_group = group;
    if (rows.extension_round) {
        group = run.group();
        int extension_first = run.take(ready, rows.dense_cycles, group);
        state_last = extension_first + rows.dense_cycles - 1;
        state_group = group;
        pass.groups.push_back(group);
        run.stage("extension", segment, extension_first, state_last, state_last + costs_.row_latency + 1);
    }
    std::vector<int> dx(n, 0);
    const int extended = costs_.extension_words ? shape_.extended : 0;
    // Row 12 of a 13-state set is summed by the adder tree from the twelve accumulators, which the sum
    // registers have freed, in four registered stages, and then takes a shifter slot like a row of the port.
    for (int i = 0; i < n; ++i) {
        int combine = i < extended ? costs_.fresh_combine : 0;
        const int tree = state_last + accumulated + costs_.tree_stages - 1;
        if (i >= rows.slots)
            dx[i] = run.shift(tree, costs_.shifters, state_group) + out + combine;
        else
            dx[i] = run.read(state_last + accumulated, state_group, i, 1) + out + combine;
    }
    pass.dx_all = *std::max_element(dx.begin(), dx.end());

    if (rows.dense_change)
        for (int k = 0; k < d; ++k)
            dy[k] = run.read(dense_last + accumulated, dense_group, change_base + k, 1) + out;
    int in_dense = std::min(changed, rows.fresh_dense);
    for (int k = 0; k < in_dense; ++k)
        y0[k] = run.read(dense_last + accumulated, dense_group, fresh_base + k * costs_.fresh_slots,
                         costs_.fresh_slots) + out + costs_.fresh_combine;
    for (int k = 0; k < rows.slope_dense; ++k)
        s_all = std::max(s_all, run.read(dense_last + accumulated, dense_group, slope_base + k, 1) + out);

    // sparse rounds: fresh rounds of the changed monitors around the change round, then the slope rounds
    const int fresh_rounds = ceil_div_lean(changed - in_dense, rows.fresh_round_rows);
    const int sparse_ready = std::max({entry.set_ready, entry.u_ready - lead, entry.x_ready - lead - m / 2});
    int next_fresh = in_dense;
    auto fresh_round = [&](int index) {
        int round = run.group();
        int in_round = std::min(rows.fresh_round_rows, changed - next_fresh);
        int round_first = run.take_round(sparse_ready, rows.sparse_cycles, round, 0, in_round * costs_.fresh_slots);
        int round_last = round_first + rows.sparse_cycles - 1;
        pass.groups.push_back(round);
        int done = 0;
        for (int k = 0; k < rows.fresh_round_rows && next_fresh < changed; ++k, ++next_fresh) {
            y0[next_fresh] = run.read(round_last + accumulated, round, k * costs_.fresh_slots, costs_.fresh_slots) +
                             out + costs_.fresh_combine;
            done = std::max(done, y0[next_fresh]);
        }
        run.stage("fresh " + std::to_string(index), segment, round_first, round_last, done);
    };
    auto change_round = [&]() {
        // du first, then dx two columns a cycle as the shifters deliver it
        int change_ready = entry.set_ready;
        for (int j = 0; j < n; ++j) change_ready = std::max(change_ready, dx[j] - lead - (m + j) / costs_.columns);
        int round = run.group();
        int round_first = run.take_round(change_ready, rows.sparse_cycles, round, 0, d);
        int round_last = round_first + rows.sparse_cycles - 1;
        pass.groups.push_back(round);
        int done = 0;
        for (int k = 0; k < d; ++k) {
            dy[k] = run.read(round_last + accumulated, round, k, 1) + out;
            done = std::max(done, dy[k]);
        }
        run.stage("change", segment, round_first, round_last, done);
    };
    int index = 1;
    for (; index <= std::min(fresh_before, fresh_rounds); ++index) fresh_round(index);
    if (!rows.dense_change && d > 0) change_round();
    int gap_group = 0;
    if (finish_gap && index <= fresh_rounds) {
        gap_group = run.group();
        run.table.reserve(pass.dx_all - lead, 1, gap_group);
    }
    for (; index <= fresh_rounds; ++index) fresh_round(index);
    if (gap_group) run.table.release(gap_group, 0);
    for (int round = 1; round <= rows.slope_rounds; ++round) {
        int slope = run.group();
        int count = std::min(rows.slots, n - rows.slope_dense - (round - 1) * rows.slots);
        int round_first = run.take_round(sparse_ready, rows.sparse_cycles, slope, 0, count);
        int round_last = round_first + rows.sparse_cycles - 1;
        pass.groups.push_back(slope);
        int done = 0;
        for (int k = 0; k < count; ++k) done = run.read(round_last + accumulated, slope, k, 1) + out;
        s_all = std::max(s_all, done);
        run.stage("slope " + std::to_string(round), segment, round_first, round_last, done);
    }
    pass.ec_ready = costs_.slope_rows ? std::max(pass.dx_all, s_all) + costs_.difference : pass.dx_all;

    // serial judgement, two monitors a cycle as their values arrive, and the known-time test on the pairs
    std::vector<int> arrive(d);
    for (int k = 0; k < d; ++k) arrive[k] = std::max(y0[k], dy[k]);
    std::sort(arrive.begin(), arrive.end());
    int compare_last = pass.dx_all;
    std::vector<int> compare(d, 0);
    for (int k = 0; k < d; ++k) {
        compare[k] = arrive[k];
        if (k >= costs_.judge_rate) compare[k] = std::max(compare[k], compare[k - costs_.judge_rate] + 1);
        compare_last = compare[k];
    }
    pass.dy_all = d > 0 ? *std::max_element(dy.begin(), dy.end()) : pass.dx_all;
    pass.y0_all = d > 0 ? *std::max_element(y0.begin(), y0.end()) : 1;
    pass.judged = d > 0 ? compare_last + costs_.judge : pass.dx_all;
    pass.first = entry.first;
    pass.index = run.passes++;
    if (d > 0) {
        run.stage("judge", segment, arrive.front(), compare_last, pass.judged);
        run.settle();
        int test_group = run.group();
        pass.groups.push_back(test_group);
        run.pending_pass = pass.index;
        run.pending_ready = arrive.back() - lead;
        run.pending_group = test_group;
        run.pending_segment = segment;
        run.pending_latency = costs_.test_latency;
    }
    return pass;
}

// Decision of a pass, once its test has found its cycle
void LeanSchedule::decide(Run& run, LeanPass& pass, int segment) const
{
    if (pass.decision > 0) return;
    if (shape_.live > 0) {
        if (!run.tests.count(pass.index)) run.settle();
        pass.test_ready = run.tests.at(pass.index) + costs_.test_latency;
    }
    pass.decision = std::max(pass.judged, pass.test_ready);
    if (pass.first) pass.decision = std::max(pass.decision, run.token);
    run.stage("decision", segment, pass.decision, pass.decision, pass.decision);
}

// The sequencer's round program puts as many fresh rounds ahead of the change round as gives the earliest
// decision.
LeanPass LeanSchedule::issue_pass(Run& run, const LeanEntry& entry, int segment) const
{
    LeanLayout rows = layout();
    int changed = std::min(changed_monitors(entry.fresh), shape_.live);
    int fresh_rounds = ceil_div_lean(std::max(0, changed - rows.fresh_dense), rows.fresh_round_rows);
    int best = 0, best_decision = 0, best_publish = 0;
    bool best_gap = false;
    if (fresh_rounds > 0)
        for (bool gap : {false, true}) {
            if (gap && !costs_.finish_gap) continue;
            for (int before = 0; before <= (rows.dense_change ? 0 : fresh_rounds); ++before) {
                Run trial = run;
                LeanPass candidate = schedule_pass(trial, entry, segment, before, gap);
                int publish = schedule_finish(trial, std::max(finish_ready(candidate) - costs_.operand_lead,
                                                              entry.confirmed), candidate, segment);
                decide(trial, candidate, segment);
                int decision = candidate.decision;
                publish = std::max(publish, decision + 1);
                if ((!gap && before == 0) || decision < best_decision ||
                    (decision == best_decision && publish < best_publish)) {
                    best = before;
                    best_gap = gap;
                    best_decision = decision;
                    best_publish = publish;
                }
            }
        }
    return schedule_pass(run, entry, segment, best, best_gap);
}

// ----------------------------------------------------------------------------
// Rollback, finish and reload
// ----------------------------------------------------------------------------
// With slope rows the rollback of a segment that does not start at the step start is curved, so the fraction's
// weight g is formed first and ec g follows dx f in the same accumulators, which no round may take in between.
void LeanSchedule::schedule_rollback(Run& run, int ready, const LeanPass& pass, int changed, int segment,
                                     LeanEntry& next, const std::string& name, int known) const
{
    const int d = shape_.live;
    const int lead = costs_.operand_lead;
    const int carried = d - std::min(changed_monitors(changed), d);
    const bool curved = costs_.slope_rows && !pass.at_start;
    const bool merged = layout().dense_change && carried > 0 && pass.dy_all - lead <= ready;
    int cycles = rollback_cycles(merged ? carried : 0);
    int start = std::max(ready, (curved ? pass.ec_ready : pass.dx_all) - lead);
    int group = run.group();
    if (curved) {
        int weight = run.take(known >= 0 && costs_.weight_ahead ? known : ready, 1, group);
        run.stage(name + " weight", segment, weight, weight, weight + costs_.weight_latency);
        int curve_cycles = ceil_div_lean(shape_.states, costs_.pairs);
        start = std::max(start, weight + costs_.weight_latency - lead - cycles);
        int first = run.take(start, cycles + curve_cycles, group);
        int last = first + cycles + curve_cycles - 1;
        next.u_ready = first + costs_.local_latency;
        next.x_ready = last + costs_.local_latency;
        run.stage(name, segment, first, last, next.x_ready);
    } else {
        int first = run.take(start, cycles, group);
        int last = first + cycles - 1;
        next.u_ready = first + costs_.local_latency;
        next.x_ready = last + costs_.local_latency;
        run.stage(name, segment, first, last, next.x_ready);
    }
    next.at_start = false;
    next.carried_ready = 0;
    if (merged) {
        next.carried_ready = next.x_ready;
    } else if (carried > 0) {
        int carry = run.take(std::max(ready, pass.dy_all - lead), 1, run.group());
        next.carried_ready = carry + costs_.local_latency;
        run.stage(name == "rollback" ? "carry" : name + " carry", segment, carry, carry, next.carried_ready);
    }
}

// Fresh values of a speculated successor formed ahead: the successor's fresh rows on the segment's own start
// operands, its change rows on the segment's dx, and a carry y + f dy to the record time, which the successor's
// pass then takes as carried values. Only where the change rows are sparse, as at full size.
void LeanSchedule::successor_ahead(Run& run, const LeanPass& pass, int changed, int segment, LeanEntry& next) const
{
    const LeanLayout rows = layout();
    const int n = shape_.states, m = shape_.sources, lead = costs_.operand_lead;
    const int count = std::min(changed_monitors(changed), shape_.live);
    if (rows.dense_change || count == 0) return;
    int values = 0;
    for (int index = 1, left = count; left > 0; ++index) {
        int in_round = std::min(left, rows.fresh_round_rows);
        int group = run.group();
        int first = run.take_round(pass.issue, rows.sparse_cycles, group, 0, in_round * costs_.fresh_slots);
        int last = first + rows.sparse_cycles - 1;
        int done = 0;
        for (int k = 0; k < in_round; ++k)
            done = run.read(last + costs_.row_latency - 3, group, k * costs_.fresh_slots, costs_.fresh_slots) + 3 +
                   costs_.fresh_combine;
        run.stage("ahead fresh " + std::to_string(index), segment, first, last, done);
        values = std::max(values, done);
        left -= in_round;
    }
    int group = run.group();
    int first = run.take_round(pass.dx_all - lead - (m + n - 1) / costs_.columns, rows.sparse_cycles, group, 0,
                               count);
    int last = first + rows.sparse_cycles - 1;
    int changes = 0;
    for (int k = 0; k < count; ++k) changes = run.read(last + costs_.row_latency - 3, group, k, 1) + 3;
    run.stage("ahead change", segment, first, last, changes);
    int carry = run.take(std::max(values, changes) - lead, 1, run.group());
    run.stage("ahead carry", segment, carry, carry, carry + costs_.local_latency);
    next.fresh = 0;
    next.carried_ready = std::max(next.carried_ready, carry + costs_.local_latency);
}

int LeanSchedule::finish_ready(const LeanPass& pass) const
{
    return costs_.slope_rows && !pass.at_start ? pass.ec_ready : pass.dx_all;
}

// Rollback of the states to the step end, the output round on the end state and u0 + du with the scrub rows on
// its free slots, and the end carry of every monitor, whose values the start check of the next step judges.
int LeanSchedule::schedule_finish(Run& run, int ready, const LeanPass& pass, int segment) const
{
    const int n = shape_.states, m = shape_.sources, d = shape_.live;
    const int lead = costs_.operand_lead;
    const LeanLayout rows = layout();
    const bool curved = costs_.slope_rows && !pass.at_start;
    int group = run.group();
    int x_end = 0;
    int cycles = ceil_div_lean(n, costs_.pairs);
    int start = std::max(ready, finish_ready(pass) - lead);
    if (curved) {
        int weight = run.take(costs_.weight_ahead ? std::min(ready, pass.issue) : ready, 1, group);
        start = std::max(start, weight + costs_.weight_latency - lead - cycles);
        int first = run.take(start, 2 * cycles, group);
        x_end = first + 2 * cycles - 1 + costs_.local_latency;
        run.stage("finish", segment, first, first + 2 * cycles - 1, x_end);
    } else {
        int first = run.take(start, cycles, group);
        x_end = first + cycles - 1 + costs_.local_latency;
        run.stage("finish", segment, first, first + cycles - 1, x_end);
    }

    int output_group = run.group();
    const int output_rows = std::min(shape_.outputs, costs_.outputs_rows);
    int scrubbed = std::min({run.scrub, rows.scrub_rows, d});
    int output_first = run.take_round(x_end - lead - m / costs_.columns, rows.sparse_cycles, output_group, 0,
                                      output_rows + scrubbed * costs_.fresh_slots);
    int output_last = output_first + rows.sparse_cycles - 1;
    int outputs = 0;
    for (int k = 0; k < shape_.outputs; ++k)
        outputs = run.read(output_last + costs_.row_latency - 3, output_group, k, 1) + 3;
    run.stage("output", segment, output_first, output_last, outputs);
    int judged_from = outputs;
    for (int k = 0; k < scrubbed; ++k)
        judged_from = std::max(judged_from, run.read(output_last + costs_.row_latency - 3, output_group,
                                                     output_rows + k * costs_.fresh_slots, costs_.fresh_slots) +
                                                3 + costs_.fresh_combine);
    if (scrubbed > 0) run.stage("scrub", segment, output_first, output_last, judged_from);

    if (d > 0) {
        int carry = run.take(std::max(ready, pass.dy_all - lead), 1, run.group());
        run.stage("end carry", segment, carry, carry, carry + costs_.local_latency);
        judged_from = std::max(judged_from, carry + costs_.local_latency);
    }
    run.timing.start_judged = judged_from + ceil_div_lean(d, costs_.judge_rate) - 1 + costs_.judge;
    return outputs;
}

// The dense round of the accepted segment again, from its operands in the snapshot, when a later pass has taken
// the row registers that held its dx
int LeanSchedule::schedule_reload(Run& run, int ready, const LeanPass& pass, int segment) const
{
    const LeanLayout rows = layout();
    int group = run.group();
    int rounds = rows.extension_round ? 2 : 1;
    const int state_slots = std::min(shape_.states, rows.slots);
    int first = run.take_round(ready, rounds * rows.dense_cycles, group, 0, state_slots, 4 - held_operand_cycles());
    int last = first + rounds * rows.dense_cycles - 1;
    int dx_all = 0;
    for (int i = 0; i < shape_.states; ++i) {
        int earliest = last + costs_.row_latency - 3 + (i >= rows.slots ? costs_.tree_stages - 1 : 0);
        int cycle = i >= rows.slots ? run.shift(earliest, costs_.shifters, group) : run.read(earliest, group, i, 1);
        dx_all = std::max(dx_all, cycle + 3 + (rows.extension_round ? costs_.fresh_combine : 0));
    }
    int ec = dx_all;
    if (costs_.slope_rows && !pass.at_start)
        for (int round = 0; round < std::max(1, rows.slope_rounds); ++round) {
            int slope = run.group();
            int slope_first = run.take_round(ready, rows.sparse_cycles, slope, 0, state_slots);
            int slope_last = slope_first + rows.sparse_cycles - 1;
            for (int k = 0; k < state_slots; ++k)
                ec = std::max(ec, run.read(slope_last + costs_.row_latency - 3, slope, k, 1) + 3 +
                                      costs_.difference);
        }
    run.stage("reload", segment, first, last, ec);
    return ec;
}

// Finish from the last accepted segment, reloading its rows when they were overwritten
int LeanSchedule::fallback(Run& run, int from, int segment) const
{
    if (run.held >= 0) return std::max(from + 1, run.held);
    int ready = from;
    if (!run.accepted_rows) ready = schedule_reload(run, from, run.accepted, segment) - costs_.operand_lead;
    int outputs = schedule_finish(run, ready, run.accepted, segment);
    return std::max(from + 1, outputs);
}

// ----------------------------------------------------------------------------
// Budget checks
// ----------------------------------------------------------------------------
// Publish cycle of a pass issued now, followed by its decision and the finish from its own segment, or by an
// inconsistent decision and the finish from the last accepted segment, whichever is later. A speculated pass
// names the segment that will have been accepted when it decides, with the cycle of that segment's held finish.
int LeanSchedule::reserve(const Run& run, const LeanEntry& entry, int segment, const LeanPass* accepted,
                          int held) const
{
    if (!costs_.budget_check) return 0;
    Run trial = run;
    const int first_group = trial.next_group;
    const LeanPass issued = issue_pass(trial, entry, segment);

    // The finish is formed ahead of the decision, as the step does it, or, without a held finish and with a
    // gate pass speculated, only after the decision. Each way moves the decision, so each is counted.
    int publish = 0;
    for (bool ahead : {true, false}) {
        if (ahead && !costs_.speculate) continue;
        if (!ahead && costs_.speculate && costs_.hold_finish && !costs_.reserve_division) continue;
        Run way = trial;
        LeanPass pass = issued;
        int outputs = 0;
        if (ahead)
            outputs = schedule_finish(way, std::max(finish_ready(pass) - costs_.operand_lead, entry.confirmed), pass,
                                      segment);
        decide(way, pass, segment);
        Run consistent = way;
        if (!ahead || costs_.reserve_division) {
            int from = pass.decision + (costs_.reserve_division ? costs_.pick + costs_.divide : 0);
            outputs = std::max(outputs, schedule_finish(consistent, from, pass, segment));
        }
        publish = std::max({publish, pass.decision + 1, outputs});

        Run inconsistent = way;
        std::vector<int> groups;
        for (int group = first_group; group < inconsistent.next_group; ++group) groups.push_back(group);
        inconsistent.drop(groups, inconsistent.timing.stages.size(), pass.decision, segment);
        if (accepted) {
            inconsistent.accepted = *accepted;
            inconsistent.accepted_rows = true;
            inconsistent.held = held;
        }
        publish = std::max(publish, fallback(inconsistent, pass.decision, segment));
    }
    return publish;
}

int LeanSchedule::event_reserve(const Run& run, const LeanPass& pass, int tau, int changed, int set_ready,
                                int segment, int known) const
{
    Run trial = run;
    LeanEntry next;
    schedule_rollback(trial, std::max(tau - costs_.operand_lead, pass.decision), pass, changed, segment, next,
                      "rollback", known);
    next.set_ready = set_ready;
    next.fresh = changed;
    return reserve(trial, next, segment + 1);
}

// ----------------------------------------------------------------------------
// Step
// ----------------------------------------------------------------------------
StepTiming LeanSchedule::run(const StepScript& script) const
{
    const int d = shape_.live;
    const int lead = costs_.operand_lead;
    Run run;
    run.rate = costs_.shifters;
    run.sum_rule = costs_.sum_register_rule;
    run.timing.deadline = costs_.window - script.start_offset;
    run.token = std::max(1, costs_.token - script.start_offset);
    const int deadline = run.timing.deadline;

    // Scrub rows that found a slot in the output round of the step before are fresh at the step start.
    run.scrub = script.scrub;
    LeanEntry entry;
    entry.fresh = std::min(std::max(0, script.scrub - layout().scrub_rows), d);
    entry.first = true;
    int segment = 0;
    int next_event = 0;
    int retries_left = script.first_retries;
    int event_retries = 0;

    // An event counts once the first consistent pass after it is accepted, and toward the limit when taken.
    int taken = 0;
    bool unaccepted = false;

    // A monitor with the wrong sign at the step start is found from the end values of the step before, so the
    // first pass is issued in the flipped set, which is an event at the step start.
    if (costs_.start_judgement && retries_left > 0 && d > 0) {
        entry.set_ready = start_flip_ready();
        entry.fresh = std::min(entry.fresh + 1, d);
        --retries_left;
        ++run.timing.retries;
        ++taken;
        unaccepted = true;
        ++event_retries;
        run.stage("start flip", segment, 1, entry.set_ready - 1, entry.set_ready);
    }

    // The first pass is not checked, because nothing else can be published. Until a segment is accepted, the
    // step is finished from the first pass in the fallback set.
    run.timing.first_fits = reserve(run, entry, segment) <= deadline;
    LeanPass pass = issue_pass(run, entry, segment);
    run.accepted = pass;
    run.accepted_rows = true;

    auto publish_at = [&](int publish, StepEnd end) {
        run.timing.publish = publish;
        run.timing.end = end;
        run.stage("publish", segment, publish, publish, publish);
    };
    auto finish_from_accepted = [&](int from, StepEnd end) { publish_at(fallback(run, from, segment), end); };

    // A cut gate event applies at the boundary, and its changed monitors have no end value in the new set. The
    // cut step forms them on the end state and u0 + du, on the scrub slots of its output round and in fresh
    // rounds of the same operand vector after it, and judges them, so that the next step starts from a start
    // check. They are in time when the flipped set is known by the cycle after the deadline.
    auto boundary = [&](const ScriptEvent& gate) {
        const LeanLayout rows = layout();
        int operands = run.timing.publish;
        for (const Stage& stage : run.timing.stages)
            if (stage.name == "output") operands = stage.first;
        int left = std::max(0, std::min(gate.changed, d) - rows.scrub_rows);
        int judged = run.timing.publish;
        for (int index = 1; left > 0; ++index) {
            int in_round = std::min(left, rows.fresh_round_rows);
            int group = run.group();
            int first = run.take_round(operands, rows.sparse_cycles, group, 0, in_round * costs_.fresh_slots);
            int last = first + rows.sparse_cycles - 1;
            int done = 0;
            for (int k = 0; k < in_round; ++k)
                done = run.read(last + costs_.row_latency - 3, group, k * costs_.fresh_slots, costs_.fresh_slots) +
                       3 + costs_.fresh_combine;
            run.stage("boundary fresh " + std::to_string(index), segment, first, last, done);
            judged = std::max(judged, done);
            left -= in_round;
        }
        judged += ceil_div_lean(d, costs_.judge_rate) - 1 + costs_.judge;
        run.stage("boundary judged", segment, judged - costs_.judge, judged - 1, judged + costs_.lookup);
        run.timing.boundary_ready = judged + costs_.lookup;
    };

    for (;;) {
        const bool consistent = retries_left == 0;
        const bool more = next_event < static_cast<int>(script.events.size());
        const bool room = taken < costs_.event_limit;
        int pending_gate = -1;
        if (room)
            for (int k = next_event; k < static_cast<int>(script.events.size()); ++k)
                if (script.events[k].kind == EventKind::gate) {
                    pending_gate = k;
                    break;
                }

        // The finish of this segment is formed ahead, and held as the fallback of the passes after it. With a
        // gate record pending, its rollback and pass follow when their check lets them.
        std::vector<int> finish_groups, speculative;
        const size_t finish_stages = run.timing.stages.size();
        bool gate_pass = false;
        LeanEntry gate_entry;
        LeanPass gate_times;
        int finish_outputs = -1;
        if (costs_.speculate && (pending_gate < 0 || costs_.hold_finish)) {
            const int before = run.next_group;
            finish_outputs = schedule_finish(run, std::max(finish_ready(pass) - lead, entry.confirmed), pass,
                                             segment);
            for (int group = before; group < run.next_group; ++group) finish_groups.push_back(group);
        }
        const size_t speculative_stages = run.timing.stages.size();
        if (costs_.speculate && pending_gate >= 0) {
            const int before = run.next_group;
            const ScriptEvent& gate = script.events[pending_gate];
            const bool overwrites = pass.index != run.accepted.index;
            Run trial = run;
            int spec_ready = std::max(finish_ready(pass) - lead, entry.confirmed);
            schedule_rollback(trial, spec_ready, pass, gate.changed, segment, gate_entry, "spec rollback",
                              pass.issue);
            gate_entry.set_ready = spec_ready;
            gate_entry.fresh = gate.changed;
            if (costs_.successor_ahead) successor_ahead(trial, pass, gate.changed, segment, gate_entry);
            bool fits = reserve(trial, gate_entry, segment + 1, &pass, finish_outputs) <= deadline;
            if (fits && overwrites && costs_.budget_check) {
                // The speculated pass takes the row registers of the accepted segment, so an inconsistent
                // decision of this pass must still leave room for the fallback without them.
                Run lost = trial;
                issue_pass(lost, gate_entry, segment + 1);
                LeanPass current = pass;
                decide(lost, current, segment);
                std::vector<int> groups = finish_groups;
                for (int group = before; group < lost.next_group; ++group) groups.push_back(group);
                lost.drop(groups, lost.timing.stages.size(), current.decision, segment);
                lost.accepted_rows = false;
                fits = fallback(lost, current.decision, segment) <= deadline;
            }
            if (fits) {
                run = trial;
                gate_times = issue_pass(run, gate_entry, segment + 1);
                gate_pass = true;
                if (overwrites) run.accepted_rows = false;
            }
            for (int group = before; group < run.next_group; ++group) speculative.push_back(group);
        }
        decide(run, pass, segment);
        const int decision = pass.decision;
        auto finish_stands = [&](StepEnd end) { publish_at(std::max(decision + 1, finish_outputs), end); };

        // inconsistent pass: flip, look up and pass again at the same point
        if (!consistent) {
            std::vector<int> dropped = finish_groups;
            dropped.insert(dropped.end(), speculative.begin(), speculative.end());
            run.drop(dropped, finish_stages, decision, segment);
            --retries_left;
            ++run.timing.retries;
            ++event_retries;
            if (event_retries > costs_.retry_limit) {
                finish_from_accepted(decision, StepEnd::cut_retry);
                return run.timing;
            }
            LeanEntry retry = entry;
            retry.first = false;
            retry.confirmed = 0;
            retry.carried_ready = pass.y0_all;
            retry.set_ready = decision + costs_.lookup;
            retry.fresh = std::min(1, d);
            if (reserve(run, retry, segment + 1) > deadline) {
                finish_from_accepted(decision, StepEnd::cut_cycles);
                return run.timing;
            }
            entry = retry;
            ++segment;
            pass = issue_pass(run, entry, segment);
            continue;
        }

        run.accepted = pass;
        run.accepted_rows = true;
        run.held = finish_outputs;
        if (unaccepted) ++run.timing.events;
        unaccepted = false;

        // no event left: the finish formed ahead stands
        if (!more) {
            if (finish_outputs < 0) finish_outputs = schedule_finish(run, decision, pass, segment);
            finish_stands(StepEnd::finish);
            return run.timing;
        }

        const ScriptEvent& event = script.events[next_event];
        if (!room) {
            if (finish_outputs < 0) {
                finish_from_accepted(decision, StepEnd::cut_fourth);
                return run.timing;
            }
            finish_stands(StepEnd::cut_fourth);
            return run.timing;
        }

        if (event.kind == EventKind::gate) {
            if (!costs_.speculate) {
                if (event_reserve(run, pass, decision + lead, event.changed, decision, segment, pass.issue) >
                    deadline) {
                    finish_from_accepted(decision, StepEnd::cut_cycles);
                    boundary(event);
                    return run.timing;
                }
                schedule_rollback(run, decision, pass, event.changed, segment, gate_entry, "rollback", pass.issue);
                gate_entry.set_ready = decision;
                gate_entry.fresh = event.changed;
                gate_times = issue_pass(run, gate_entry, segment + 1);
                gate_pass = true;
            }
            if (!gate_pass) {
                finish_from_accepted(decision, StepEnd::cut_cycles);
                boundary(event);
                return run.timing;
            }
            ++taken;
            unaccepted = true;
            ++next_event;
            retries_left = event.retries;
            event_retries = 0;
            entry = gate_entry;
            entry.first = false;
            entry.confirmed = decision;
            ++segment;
            pass = gate_times;
            continue;
        }

        // Diode event. The speculated gate pass is dropped, and without a held finish the finish formed ahead
        // is dropped too. A single crossing before the known time names its diode at the decision, so the
        // lookup runs beside the division. Two crossings, or a pair, need a test of every monitor against the
        // winner's time before the flips are known.
        std::vector<int> dropped = speculative;
        if (!costs_.hold_finish) dropped.insert(dropped.end(), finish_groups.begin(), finish_groups.end());
        const bool confirm = event.crossings > 1 || event.kind == EventKind::pair;
        // The divider starts on the lowest crossing monitor as soon as the judgement flags it, beside the test.
        // When the test places that monitor after the known time, the winner is divided from the decision, and
        // the check counts that division, because the decision shows which case it is.
        const int early_tau = std::max(pass.judged + costs_.pick + costs_.divide, decision + 1);
        const bool restart = event.kind == EventKind::restart;
        const int first_tau = restart ? decision + costs_.pick + costs_.divide : early_tau;
        if (costs_.budget_check) {
            Run trial = run;
            trial.drop(dropped, speculative_stages, decision, segment);
            int trial_test = trial.table.find(std::max(first_tau - lead, decision), 1);
            int flips = confirm ? trial_test + costs_.test_latency : costs_.early_lookup ? decision : first_tau;
            if (event_reserve(trial, pass, first_tau, event.changed, flips + costs_.lookup, segment) > deadline) {
                run.drop(speculative, speculative_stages, decision, segment);
                finish_from_accepted(decision, StepEnd::cut_cycles);
                return run.timing;
            }
        }
        run.drop(dropped, costs_.hold_finish ? speculative_stages : finish_stages, decision, segment);
        if (!costs_.hold_finish) run.held = -1;
        int tau = first_tau;
        run.stage("divide", segment, early_tau - costs_.divide, early_tau - 1, early_tau);
        if (restart) run.stage("restart", segment, tau - costs_.divide, tau - 1, tau);
        int flips_known = costs_.early_lookup ? decision : tau;
        int divisions_left = event.crossings - 1;
        if (confirm) {
            for (;;) {
                // a round that does not fit with the finish from this segment is not started
                Run trial = run;
                int trial_test = trial.take(std::max(tau - lead, decision), 1, trial.group());
                int trial_done = trial_test + costs_.test_latency;
                if (divisions_left > 0) trial_done += costs_.pick + costs_.divide;
                if (costs_.budget_check && fallback(trial, trial_done, segment) > deadline) {
                    finish_from_accepted(tau, StepEnd::cut_cycles);
                    return run.timing;
                }
                int test = run.take(std::max(tau - lead, decision), 1, run.group());
                int known = test + costs_.test_latency;
                if (divisions_left > 0) {
                    tau = known + costs_.pick + costs_.divide;
                    --divisions_left;
                    run.stage("settle", segment, test, tau - 1, tau);
                    continue;
                }
                flips_known = known;
                run.stage(event.kind == EventKind::pair ? "tie" : "confirm", segment, test, test, known);
                break;
            }
        }
        if (event_reserve(run, pass, tau, event.changed, flips_known + costs_.lookup, segment) > deadline) {
            finish_from_accepted(std::max(tau, flips_known), StepEnd::cut_cycles);
            return run.timing;
        }
        LeanEntry next;
        schedule_rollback(run, std::max(tau - lead, decision), pass, event.changed, segment, next, "rollback");
        next.set_ready = flips_known + costs_.lookup;
        next.fresh = event.changed;
        ++taken;
        unaccepted = true;
        ++next_event;
        retries_left = event.retries;
        event_retries = 0;
        entry = next;
        ++segment;
        pass = issue_pass(run, entry, segment);
    }
}

Capacity capacity(const LeanSchedule& lane, Mix mix, int changed, int retries, bool paired)
{
    StepTiming timing = lane.run(capacity_script(mix, lane.costs().event_limit, changed, retries, paired));
    return Capacity{timing.events, timing.publish, timing.end};
}

}  // namespace grassbird
