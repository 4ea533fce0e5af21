// ============================================================================
// capacity.cpp  Capacity table and step schedules of the solver lane
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>
#include <type_traits>
#include <vector>

#include "lane_schedule.h"

using namespace grassbird;

namespace {

struct Options {
    bool revised = false;
    bool table = false;
    bool costs_only = false;
    bool sweep = false;
    std::string script;
    bool have_script = false;
    LaneShape shape;
    ScheduleCosts costs;
    LeanCosts lean;
    int first_retries = 0;
    int scrub = 1;
    int start_offset = 0;
};

[[noreturn]] void usage(const char* message)
{
    std::fprintf(stderr,
                 "lane_capacity: %s\n"
                 "usage: lane_capacity [--lane lean|revised] MODE [OPTIONS]\n"
                 "Lean lane (the default):\n"
                 "       lane_capacity --table [--optional]\n"
                 "       lane_capacity --costs --n N --m M --live D [--outputs O]\n"
                 "       lane_capacity --sweep [--no-budget-check] [--optional]\n"
                 "       lane_capacity --step SCRIPT --n N --m M --live D [--extended X] [--first-retries R]\n"
                 "                     [--scrub S] [--offset S] [--window W] [--token T]\n"
                 "Rows: [--optional] or any of [--extension-words] [--slope-rows] [--fresh-unchanged]\n"
                 "Costs: [--row-latency L] [--local-latency L] [--test-latency L] [--divide L] [--lookup L]\n"
                 "       [--shifters K] [--judge-rate K] [--no-speculate] [--no-early-lookup]\n"
                 "       [--reserve-division] [--no-hold-finish] [--no-weight-ahead] [--fresh-slots K]\n"
                 "       [--no-finish-gap] [--no-sum-register-rule] [--successor-ahead]\n"
                 "       [--no-start-judgement]\n"
                 "Revised lane (--lane revised):\n"
                 "usage: lane_capacity --table [--window W] [--operand-file] [--shifters K]\n"
                 "       lane_capacity --costs --n N --m M --live D [--outputs O]\n"
                 "       lane_capacity --sweep [--no-budget-check] [--operand-file]\n"
                 "       lane_capacity --step SCRIPT --n N --m M --live D [--outputs O] [--first-retries R]\n"
                 "                     [--scrub S] [--offset S] [--window W] [--shifters K] [--no-speculate]\n"
                 "                     [--no-dense-monitors] [--operand-file] [--token T]\n"
                 "Costs: [--row-latency L] [--test-latency L] [--divide L] [--rollback-tail L], with any mode\n"
                 "Array: [--columns 2|4] [--packing 1|2] [--no-early-bend] [--no-whole-step-finish]\n"
                 "       [--no-grouped-fresh] [--no-scrub-on-outputs] [--no-start-judgement], with any mode\n"
                 "SCRIPT lists events as KIND[CHANGED[/RETRIES[/CROSSINGS]]] separated by commas, KIND G, D, P\n"
                 "(two monitors crossing at one time) or R (a diode divided again from the decision),\n"
                 "or is '-' for a step without events\n",
                 message);
    std::exit(2);
}

int number(const char* text, const char* option)
{
    char* end = nullptr;
    long value = std::strtol(text, &end, 10);
    if (!*text || *end) usage((std::string(option) + " expects a number").c_str());
    return static_cast<int>(value);
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) usage((option + " needs a value").c_str());
            return argv[++i];
        };
        if (option == "--lane") {
            std::string lane = value();
            if (lane == "revised") options.revised = true;
            else if (lane != "lean") usage("--lane must be lean or revised");
        }
        else if (option == "--table") options.table = true;
        else if (option == "--costs") options.costs_only = true;
        else if (option == "--sweep") options.sweep = true;
        else if (option == "--no-budget-check") options.costs.budget_check = options.lean.budget_check = false;
        else if (option == "--step") {
            options.script = value();
            options.have_script = true;
        }
        else if (option == "--n") options.shape.states = number(value(), "--n");
        else if (option == "--m") options.shape.sources = number(value(), "--m");
        else if (option == "--live") options.shape.live = number(value(), "--live");
        else if (option == "--outputs") options.shape.outputs = number(value(), "--outputs");
        else if (option == "--extended") options.shape.extended = number(value(), "--extended");
        else if (option == "--first-retries") options.first_retries = number(value(), "--first-retries");
        else if (option == "--scrub") options.scrub = number(value(), "--scrub");
        else if (option == "--offset") options.start_offset = number(value(), "--offset");
        else if (option == "--window") options.costs.window = options.lean.window = number(value(), "--window");
        else if (option == "--shifters") options.costs.shifters = options.lean.shifters = number(value(), "--shifters");
        else if (option == "--token") options.costs.token = options.lean.token = number(value(), "--token");
        else if (option == "--row-latency")
            options.costs.row_latency = options.lean.row_latency = number(value(), "--row-latency");
        else if (option == "--test-latency")
            options.costs.test_latency = options.lean.test_latency = number(value(), "--test-latency");
        else if (option == "--divide") options.costs.divide = options.lean.divide = number(value(), "--divide");
        else if (option == "--rollback-tail") options.costs.rollback_tail = number(value(), "--rollback-tail");
        else if (option == "--no-speculate") options.costs.speculate = options.lean.speculate = false;
        else if (option == "--no-dense-monitors") options.costs.dense_monitor_rows = false;
        else if (option == "--operand-file") options.costs.operand_file = true;
        else if (option == "--columns") options.costs.columns = number(value(), "--columns");
        else if (option == "--packing") options.costs.packing = number(value(), "--packing");
        else if (option == "--no-early-bend") options.costs.early_bend = false;
        else if (option == "--no-whole-step-finish") options.costs.whole_step_finish = false;
        else if (option == "--no-grouped-fresh") options.costs.grouped_fresh = false;
        else if (option == "--no-scrub-on-outputs") options.costs.scrub_on_outputs = false;
        else if (option == "--no-start-judgement") options.costs.start_judgement = options.lean.start_judgement = false;
        else if (option == "--optional")
            options.lean.extension_words = options.lean.slope_rows = options.lean.fresh_unchanged = true;
        else if (option == "--extension-words") options.lean.extension_words = true;
        else if (option == "--slope-rows") options.lean.slope_rows = true;
        else if (option == "--fresh-unchanged") options.lean.fresh_unchanged = true;
        else if (option == "--local-latency") options.lean.local_latency = number(value(), "--local-latency");
        else if (option == "--lookup") options.lean.lookup = number(value(), "--lookup");
        else if (option == "--judge-rate") options.lean.judge_rate = number(value(), "--judge-rate");
        else if (option == "--no-early-lookup") options.lean.early_lookup = false;
        else if (option == "--reserve-division") options.lean.reserve_division = true;
        else if (option == "--no-hold-finish") options.lean.hold_finish = false;
        else if (option == "--no-weight-ahead") options.lean.weight_ahead = false;
        else if (option == "--no-finish-gap") options.lean.finish_gap = false;
        else if (option == "--no-sum-register-rule") options.lean.sum_register_rule = false;
        else if (option == "--successor-ahead") options.lean.successor_ahead = true;
        else if (option == "--fresh-slots") options.lean.fresh_slots = number(value(), "--fresh-slots");
        else usage(("unknown option " + option).c_str());
    }
    if (options.table + options.costs_only + options.have_script + options.sweep != 1)
        usage("give exactly one of --table, --costs, --step and --sweep");
    if (options.costs.shifters < 1) usage("--shifters must be at least 1");
    if (options.costs.columns != 2 && options.costs.columns != 4) usage("--columns must be 2 or 4");
    if (options.costs.packing != 1 && options.costs.packing != 2) usage("--packing must be 1 or 2");
    if (options.costs.row_latency < 1 || options.costs.test_latency < 1 || options.costs.divide < 1 ||
        options.costs.rollback_tail < 1)
        usage("a latency must be at least 1");
    if (!options.revised && (options.lean.row_latency < 4 || options.lean.local_latency < 2 ||
                             options.lean.lookup < 1 || options.lean.judge_rate < 1 || options.lean.divide < 1 ||
                             options.lean.test_latency < 1))
        usage("a lean row latency must be at least 4, a local latency 2, a lookup 1 and a judge rate 1");
    if (!options.revised && (options.lean.fresh_slots < 1 || options.lean.fresh_slots > 3))
        usage("--fresh-slots must be 1 to 3");
    return options;
}

// G, D, G2, D1/1, D2/0/3
std::vector<ScriptEvent> parse_script(const std::string& text)
{
    std::vector<ScriptEvent> events;
    if (text == "-") return events;
    size_t start = 0;
    while (start <= text.size()) {
        size_t comma = text.find(',', start);
        std::string item = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        if (item.empty()) usage("empty event in the script");
        ScriptEvent event;
        if (item[0] == 'G') event.kind = EventKind::gate;
        else if (item[0] == 'D') event.kind = EventKind::diode;
        else if (item[0] == 'P') event.kind = EventKind::pair;
        else if (item[0] == 'R') event.kind = EventKind::restart;
        else usage(("event kind must be G, D, P or R: " + item).c_str());
        int fields[3] = {1, 0, 1};
        size_t position = 1;
        for (int field = 0; field < 3 && position < item.size(); ++field) {
            size_t slash = item.find('/', position);
            std::string part = item.substr(position, slash == std::string::npos ? std::string::npos : slash - position);
            fields[field] = number(part.c_str(), "script field");
            position = slash == std::string::npos ? item.size() : slash + 1;
        }
        if (position < item.size()) usage(("too many fields in " + item).c_str());
        event.changed = fields[0];
        event.retries = fields[1];
        event.crossings = fields[2];
        if (event.changed < 0 || event.retries < 0 || event.crossings < 1) usage(("bad field in " + item).c_str());
        events.push_back(event);
        if (comma == std::string::npos) break;
        start = comma + 1;
    }
    return events;
}

// ----------------------------------------------------------------------------
// Stage costs of one shape
// ----------------------------------------------------------------------------
void print_costs(const LaneSchedule& lane)
{
    const LaneShape& shape = lane.shape();
    std::printf("shape n %d m %d live %d outputs %d\n", shape.states, shape.sources, shape.live, shape.outputs);
    std::printf("dense_monitor_rows %d\n", lane.dense_monitors() ? 1 : 0);
    std::printf("dense_pairs %d\n", lane.dense_rows());
    std::printf("dense_rounds %d\n", lane.layout().dense_rounds);
    std::printf("first_round %d\n", lane.first_round_cycles());
    std::printf("round %d\n", lane.round_cycles());
    std::printf("rollback %d\n", lane.rollback_cycles());
    std::printf("rollback_products %d\n", lane.rollback_products());
    RowLayout rows = lane.layout();
    std::printf("extension_round %d\n", rows.extension_round ? 1 : 0);
    std::printf("slope_first %d\n", rows.slope_first);
    std::printf("fresh_first %d\n", rows.fresh_first);
    std::printf("slope_rounds %d\n", rows.slope_rounds);
    std::printf("fresh_slope %d\n", rows.fresh_slope);
    std::printf("fresh_rounds %d\n", rows.fresh_rounds);
    std::printf("change_rounds %d\n", rows.change_rounds);
    std::printf("scrub_rows %d\n", rows.scrub_rows);
    std::printf("header_words %d\n", lane.header_words());
    std::printf("start_flip_ready %d\n", lane.start_flip_ready());
    std::printf("set_words %d\n", lane.set_words());
    std::printf("sets_held %d\n", lane.sets_held());
    for (int changed = 0; changed <= shape.live; ++changed)
        std::printf("rounds changed %d %d\n", changed, lane.pass_rounds(changed));
}

// ----------------------------------------------------------------------------
// One scripted step
// ----------------------------------------------------------------------------
template <class Lane>
int print_step(const Lane& lane, const Options& options)
{
    StepScript script;
    script.events = parse_script(options.script);
    script.first_retries = options.first_retries;
    script.scrub = options.scrub;
    script.start_offset = options.start_offset;
    StepTiming timing = lane.run(script);
    for (const Stage& stage : timing.stages)
        std::printf("stage %d %s %d %d %d\n", stage.segment, stage.name.c_str(), stage.first, stage.last, stage.ready);
    std::printf("step publish %d deadline %d events %d retries %d end %s%s\n", timing.publish, timing.deadline,
                timing.events, timing.retries, step_end_name(timing.end), timing.first_fits ? "" : " started-late");
    return timing.publish > timing.deadline ? 1 : 0;
}

// ----------------------------------------------------------------------------
// Capacity table
// ----------------------------------------------------------------------------
struct Row {
    const char* name;
    int states, sources, live, changed, extended;
    bool paired = false;
};

// Events resolved by a step of three scripted events, and the cycles that step needs without a deadline
void print_row(const Row& row, const ScheduleCosts& costs)
{
    LaneShape shape{row.states, row.sources, row.live, 4, row.extended};
    LaneSchedule lane(shape, costs);
    ScheduleCosts open = costs;
    open.window = 1000;
    LaneSchedule unbounded(shape, open);
    StepTiming idle = lane.run(StepScript{});
    std::printf("%-12s %3d %3d %3d %3d %3d %5d", row.name, row.states, row.sources, row.live, row.changed,
                row.extended, idle.publish);
    for (int retries = 0; retries <= 1; ++retries)
        for (Mix mix : {Mix::gate, Mix::diode, Mix::mixed}) {
            Capacity result = capacity(lane, mix, row.changed, retries, row.paired);
            StepTiming free = unbounded.run(capacity_script(mix, costs.event_limit, row.changed, retries, row.paired));
            std::printf("  %d %4d", result.events, free.publish);
        }
    std::printf("  %5d %4d\n", lane.set_words(), lane.sets_held());
}

// The shapes of the test networks take the largest live, changed and extended counts of one set or one event
// from the generator's rows (tools/coefgen.py --sparse-dump), and bridge_rc's diodes switch in pairs.
void print_table(const ScheduleCosts& costs)
{
    std::printf("window %d token %d shifters %d columns %d packing %d%s\n", costs.window, costs.token,
                costs.shifters, costs.columns, costs.packing, costs.operand_file ? " operand-file" : "");
    std::printf("%-12s %3s %3s %3s %3s %3s %5s", "shape", "n", "m", "d", "c", "x", "idle");
    for (const char* retry : {"", "+r"})
        for (const char* kind : {"G", "D", "GDG"}) std::printf("  %-7s", (std::string(kind) + retry).c_str());
    std::printf("  %5s %4s\n", "words", "sets");

    std::vector<Row> rows;
    for (int n = 2; n <= 13; ++n) rows.push_back({n == 13 ? "update" : "states", n, 4, 12, 4, n});
    rows.push_back({"full, x 0", 12, 4, 12, 4, 0});
    rows.push_back({"full, d 4", 12, 4, 4, 4, 12});
    rows.push_back({"full, c 1", 12, 4, 12, 1, 12});
    rows.push_back({"full, c 12", 12, 4, 12, 12, 12});
    rows.push_back({"full, m 1", 12, 1, 12, 4, 12});
    rows.push_back({"n 8, d 8", 8, 4, 8, 4, 8});
    rows.push_back({"n 4, d 4", 4, 2, 4, 2, 4});
    rows.push_back({"buck_dcm", 2, 1, 1, 1, 2});
    rows.push_back({"bridge_rc", 2, 1, 4, 4, 2, true});
    rows.push_back({"inverter_rl", 2, 4, 4, 4, 2});
    rows.push_back({"full_size", 12, 4, 8, 8, 12});
    rows.push_back({"twelve_mon", 12, 4, 12, 12, 12});
    for (const Row& row : rows) print_row(row, costs);
}

// ----------------------------------------------------------------------------
// Lean lane: stage costs and capacity table
// ----------------------------------------------------------------------------
void print_lean_costs(const LeanSchedule& lane)
{
    const LaneShape& shape = lane.shape();
    const LeanCosts& costs = lane.costs();
    const LeanLayout rows = lane.layout();
    std::printf("shape n %d m %d live %d outputs %d extended %d\n", shape.states, shape.sources, shape.live,
                shape.outputs, shape.extended);
    std::printf("row_latency %d\n", costs.row_latency);
    std::printf("fresh_latency %d\n", costs.row_latency + costs.fresh_combine);
    std::printf("local_latency %d\n", costs.local_latency);
    std::printf("operand_lead %d\n", costs.operand_lead);
    std::printf("shifters %d\n", costs.shifters);
    std::printf("judge_rate %d\n", costs.judge_rate);
    std::printf("judge %d\n", costs.judge);
    std::printf("test_latency %d\n", costs.test_latency);
    std::printf("pick %d\n", costs.pick);
    std::printf("divide %d\n", costs.divide);
    std::printf("lookup %d\n", costs.lookup);
    std::printf("weight_latency %d\n", costs.weight_latency);
    std::printf("tree_stages %d\n", costs.tree_stages);
    std::printf("window %d\n", costs.window);
    std::printf("token %d\n", costs.token);
    std::printf("dense_round %d\n", rows.dense_cycles);
    std::printf("sparse_round %d\n", rows.sparse_cycles);
    std::printf("dense_change %d\n", rows.dense_change ? 1 : 0);
    std::printf("extension_dense %d\n", rows.extension_dense);
    std::printf("extension_round %d\n", rows.extension_round ? 1 : 0);
    std::printf("fresh_dense %d\n", rows.fresh_dense);
    std::printf("fresh_round_rows %d\n", rows.fresh_round_rows);
    std::printf("fresh_rounds %d\n", rows.fresh_rounds);
    std::printf("slope_dense %d\n", rows.slope_dense);
    std::printf("slope_rounds %d\n", rows.slope_rounds);
    std::printf("scrub_rows %d\n", rows.scrub_rows);
    std::printf("rollback %d\n", lane.rollback_cycles(0));
    std::printf("start_flip_ready %d\n", lane.start_flip_ready());
    std::printf("header_words %d\n", lane.header_words());
    std::printf("set_words %d\n", lane.set_words());
    std::printf("sets_held %d\n", lane.sets_held());
    for (int changed = 0; changed <= shape.live; ++changed)
        std::printf("rounds changed %d %d\n", changed, lane.pass_rounds(changed));
}

void print_lean_row(const Row& row, const LeanCosts& costs)
{
    LaneShape shape{row.states, row.sources, row.live, 4, row.extended};
    LeanSchedule lane(shape, costs);
    LeanCosts open = costs;
    open.window = 1000;
    LeanSchedule unbounded(shape, open);
    StepTiming idle = lane.run(StepScript{});
    std::printf("%-18s %3d %3d %3d %3d %3d %5d", row.name, row.states, row.sources, row.live, row.changed,
                row.extended, idle.publish);
    for (int retries = 0; retries <= 1; ++retries)
        for (Mix mix : {Mix::gate, Mix::diode, Mix::mixed}) {
            Capacity result = capacity(lane, mix, row.changed, retries, row.paired);
            StepTiming free = unbounded.run(capacity_script(mix, costs.event_limit, row.changed, retries, row.paired));
            std::printf("  %d %4d", result.events, free.publish);
        }
    std::printf("\n");
}

// Synthetic shapes take four changed monitors an event and every STATE row extended. The test networks take the
// largest live, changed and extended counts of one set or one event from the generator's rows
// (tools/coefgen.py --sparse-dump), and bridge_rc's diodes switch in pairs.
void print_lean_table(const LeanCosts& costs)
{
    std::string rows_added;
    if (costs.extension_words) rows_added += " extension";
    if (costs.slope_rows) rows_added += " slope";
    if (costs.fresh_unchanged) rows_added += " fresh";
    std::printf("lean window %d token %d shifters %d rows%s\n", costs.window, costs.token, costs.shifters,
                rows_added.empty() ? " plain" : rows_added.c_str());
    std::printf("%-18s %3s %3s %3s %3s %3s %5s", "shape", "n", "m", "d", "c", "x", "idle");
    for (const char* retry : {"", "+r"})
        for (const char* kind : {"G", "D", "GDG"}) std::printf("  %-6s", (std::string(kind) + retry).c_str());
    std::printf("\n");

    std::vector<Row> rows;
    for (int n = 2; n <= 13; ++n) rows.push_back({n == 13 ? "update" : "states", n, 4, 12, 4, n});
    rows.push_back({"full, m 1", 12, 1, 12, 4, 12});
    rows.push_back({"full, d 4", 12, 4, 4, 4, 12});
    rows.push_back({"full, d 8", 12, 4, 8, 4, 12});
    rows.push_back({"full, c 1", 12, 4, 12, 1, 12});
    rows.push_back({"full, c 12", 12, 4, 12, 12, 12});
    rows.push_back({"n 8, d 8", 8, 4, 8, 4, 8});
    rows.push_back({"n 4, d 4", 4, 2, 4, 2, 4});
    rows.push_back({"buck_dcm", 2, 1, 1, 1, 2});
    rows.push_back({"bridge_rc", 2, 1, 4, 4, 2, true});
    rows.push_back({"inverter_rl", 2, 4, 4, 4, 2});
    rows.push_back({"inverter_rl_dt500", 2, 4, 4, 4, 2});
    rows.push_back({"full_size", 12, 4, 8, 8, 12});
    rows.push_back({"twelve_monitors", 12, 4, 12, 12, 12});
    for (const Row& row : rows) print_lean_row(row, costs);
}

// ----------------------------------------------------------------------------
// Deadline sweep
// ----------------------------------------------------------------------------
// Every shape, scripts of up to four events of both kinds with and without retries, several crossings and
// start offsets. A step that publishes after its deadline is listed.
std::string random_script(uint32_t& seed, int live)
{
    auto next = [&](int range) {
        seed = seed * 1664525u + 1013904223u;
        return static_cast<int>((seed >> 16) % static_cast<uint32_t>(range));
    };
    int events = next(6);
    if (events == 0) return "-";
    std::string text;
    for (int k = 0; k < events; ++k) {
        if (k) text += ",";
        text += next(2) ? "G" : "D";
        text += std::to_string(next(live + 1)) + "/" + std::to_string(next(3)) + "/" + std::to_string(1 + next(3));
    }
    return text;
}

template <class Lane, class Costs>
int sweep(const Costs& costs)
{
    int steps = 0, late = 0, started_late = 0;
    uint32_t seed = 1;
    const std::vector<std::string> scripts = {"-",          "G",         "D",          "G,G,G",    "D,D,D",
                                              "G,D,G",      "D,G,D",     "G1/1,D2/1",  "D4/1/3",   "G2,G2,G2,G2",
                                              "D1/2,D1/2",  "D3/0/2,G",  "G,P4,D,P4",    "D12/3",    "G12,D12/1/4",
                                              "D1/4",       "G1/5,D"};

    auto run_shape = [&](const LaneShape& shape, int offset) {
        Lane lane(shape, costs);
        std::vector<std::string> texts = scripts;
        if (std::is_same<Lane, LeanSchedule>::value) texts.push_back("G4,R4/0/2");
        for (int k = 0; k < 12; ++k) texts.push_back(random_script(seed, shape.live));
        for (const std::string& text : texts)
            for (int first_retries : {0, 1}) {
                StepScript script;
                script.events = parse_script(text);
                script.first_retries = first_retries;
                script.start_offset = offset;
                StepTiming timing = lane.run(script);
                ++steps;
                if (!timing.first_fits) {
                    ++started_late;
                    continue;
                }
                if (timing.publish <= timing.deadline) continue;
                if (++late <= 10)
                    std::printf("late n %d m %d live %d extended %d offset %d script %s retries %d publish %d "
                                "deadline %d\n",
                                shape.states, shape.sources, shape.live, shape.extended, offset, text.c_str(),
                                first_retries, timing.publish, timing.deadline);
            }
    };

    for (int n = 1; n <= 13; ++n)
        for (int m : {0, 1, 4})
            for (int d : {0, 1, 4, 8, 12})
                for (int extended : {0, 2})
                    for (int offset : {0, 7, 24}) run_shape(LaneShape{n, m, d, 4, std::min(extended, n)}, offset);
    std::printf("sweep %d steps, %d late, %d started too late\n", steps, late, started_late);
    return late ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    try {
        if (!options.revised) {
            if (options.table) {
                print_lean_table(options.lean);
                return 0;
            }
            if (options.sweep) return sweep<LeanSchedule>(options.lean);
            LeanSchedule lane(options.shape, options.lean);
            if (options.costs_only) {
                print_lean_costs(lane);
                return 0;
            }
            return print_step(lane, options);
        }
        if (options.table) {
            print_table(options.costs);
            return 0;
        }
        if (options.sweep) return sweep<LaneSchedule>(options.costs);
        LaneSchedule lane(options.shape, options.costs);
        if (options.costs_only) {
            print_costs(lane);
            return 0;
        }
        return print_step(lane, options);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "lane_capacity: %s\n", error.what());
        return 2;
    }
}
