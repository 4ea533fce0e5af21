// ============================================================================
// runner.cpp  Command-line runner of the bit-exact model
// ============================================================================

#include <sys/stat.h>

#include <bitset>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>

#include "grassbird_model.h"

using namespace grassbird;

namespace {

struct Options {
    std::string case_dir;
    std::string out_dir;
    long windows = -1;
    int lane = 0;
    int cycle_budget = -1;
    bool events_table = false;
    int states = -1, sources = -1, live = -1, outputs = kOutputs;
    bool pipeline90 = false;
    bool speculate = false;
    bool extended_state = false;

    CycleCosts costs() const { return lane_costs(pipeline90, speculate, extended_state); }
};

[[noreturn]] void usage(const char* message)
{
    std::fprintf(stderr,
                 "grassbird_model: %s\n"
                 "usage: grassbird_model --case DIR --windows N --out DIR [--lane L] [--cycle-budget C]\n"
                 "                       [--pipeline90] [--speculate] [--extended-state]\n"
                 "       grassbird_model --events-table [--case DIR | --n N --m M --live D [--outputs O]]\n"
                 "                       [--cycle-budget C] [--pipeline90] [--speculate] [--extended-state]\n",
                 message);
    std::exit(2);
}

long number(const char* text, const char* option)
{
    char* end = nullptr;
    long value = std::strtol(text, &end, 0);
    if (!*text || *end) usage((std::string(option) + " expects a number").c_str());
    return value;
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) usage((option + " expects a value").c_str());
            return argv[++i];
        };
        if (option == "--case") options.case_dir = value();
        else if (option == "--out") options.out_dir = value();
        else if (option == "--windows") options.windows = number(value(), "--windows");
        else if (option == "--lane") options.lane = int(number(value(), "--lane"));
        else if (option == "--cycle-budget") options.cycle_budget = int(number(value(), "--cycle-budget"));
        else if (option == "--events-table") options.events_table = true;
        else if (option == "--pipeline90") options.pipeline90 = true;
        else if (option == "--speculate") options.speculate = true;
        else if (option == "--extended-state") options.extended_state = true;
        else if (option == "--n") options.states = int(number(value(), "--n"));
        else if (option == "--m") options.sources = int(number(value(), "--m"));
        else if (option == "--live") options.live = int(number(value(), "--live"));
        else if (option == "--outputs") options.outputs = int(number(value(), "--outputs"));
        else usage(("unknown option " + option).c_str());
    }
    if (options.lane < 0 || options.lane >= kLanes) usage("--lane must be 0 to 5");
    if (options.cycle_budget > 255) usage("--cycle-budget must fit the 8-bit SHAPE field");
    return options;
}

void load_case(const Options& options, Lane& lane, SourceGenerator& sources)
{
    std::string message = load_image(read_image(options.case_dir + "/image.txt"), lane, sources);
    if (!message.empty()) throw std::runtime_error(message);
    if (options.cycle_budget >= 0) {
        uint32_t shape = 0;
        lane.read(reg::kShape, shape);
        lane.write(reg::kShape, (shape & 0x00FFFFFF) | (uint32_t(options.cycle_budget) << 24));
    }
    std::vector<std::string> problems = lane.image_problems();
    for (size_t i = 0; i < problems.size() && i < 8; ++i)
        std::fprintf(stderr, "grassbird_model: image: %s\n", problems[i].c_str());
    if (problems.size() > 8) std::fprintf(stderr, "grassbird_model: image: %zu problems in all\n", problems.size());
}

// ----------------------------------------------------------------------------
// Events-per-step table
// ----------------------------------------------------------------------------
void print_budget_header()
{
    std::printf("%3s %3s %3s %3s %3s %3s %6s %5s %5s %5s %5s %5s %6s %6s %6s %6s %6s\n", "n", "m", "d", "o", "w", "B", "budget",
                "pass", "none", "gate", "diode", "retry", "1 gate", "3 gate", "3d+3r", "gates", "d+r");
}

void print_budget(const CycleCosts& costs, int n, int m, int d, int outputs, int budget, int monitor_quads = -1)
{
    EventBudget e = event_budget(costs, n, m, d, budget, outputs, monitor_quads);
    std::printf("%3d %3d %3d %3d %3d %3d %6d %5d %5d %5d %5d %5d %6d %6d %6d %6d %6d\n", n, m, d, outputs, n + 2 * m, e.batches,
                budget, e.pass, e.no_event, e.gate_event, e.diode_event, e.retry, e.no_event + e.gate_event,
                e.no_event + 3 * e.gate_event, e.no_event + 3 * (e.diode_event + e.retry), e.gate_events,
                e.diode_events_with_retry);
}

int events_table(const Options& options)
{
    if (!options.case_dir.empty()) {
        Lane lane(options.costs());
        SourceGenerator sources;
        load_case(options, lane, sources);
        int live = 0, outputs = 0;
        for (int c = 0; c < lane.set_count(); ++c) {
            live = std::max(live, int(std::bitset<16>(lane.layout(c).live).count()));
            for (int o = 0; o < kOutputs; ++o)
                if (lane.layout(c).out[o].multiplier >= 0) outputs = std::max(outputs, o + 1);
        }
        print_budget_header();
        print_budget(options.costs(), lane.states(), lane.sources(), live, outputs, lane.cycle_budget(),
                     lane.monitor_quads());
        return 0;
    }

    int budget = options.cycle_budget >= 0 ? options.cycle_budget : 80;
    print_budget_header();
    if (options.states >= 0) {
        int n = options.states, m = std::max(options.sources, 0), d = std::max(options.live, 0);
        if (batches_for(n, d, options.outputs) == 0) usage("the rows do not fit four batches");
        print_budget(options.costs(), n, m, d, options.outputs, budget);
        return 0;
    }
    for (int n = 1; n <= kMaxStates; ++n)
        for (int m = 1; m <= kSources; ++m)
            for (int d = 0; d <= kSwitches; ++d)
                if (batches_for(n, d, options.outputs)) print_budget(options.costs(), n, m, d, options.outputs, budget);
    return 0;
}

// ----------------------------------------------------------------------------
// Case run
// ----------------------------------------------------------------------------
void make_directories(const std::string& path)
{
    for (size_t slash = path.find('/', 1); ; slash = path.find('/', slash + 1)) {
        mkdir(path.substr(0, slash).c_str(), 0777);
        if (slash == std::string::npos) break;
    }
}

FILE* open_output(const std::string& path)
{
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) throw std::runtime_error(path + ": cannot write");
    static char buffers[4][1 << 16];
    static int next = 0;
    std::setvbuf(file, buffers[next++ % 4], _IOFBF, sizeof buffers[0]);
    return file;
}

int run_case(const Options& options)
{
    if (options.case_dir.empty()) usage("--case is required");
    if (options.out_dir.empty()) usage("--out is required");
    if (options.windows < 1) usage("--windows must be at least 1");

    auto begin = std::chrono::steady_clock::now();
    Lane lane(options.costs());
    SourceGenerator sources;
    load_case(options, lane, sources);
    std::vector<Leg> legs = read_legs(options.case_dir + "/meta.json");
    std::vector<GateChange> changes = read_gates(options.case_dir + "/gates.txt");
    std::vector<std::vector<EdgeRecord>> records = sample_gates(changes, legs, int(options.windows));
    if (lane.write(reg::kControl, 1) != kOk) throw std::runtime_error("RUN was refused");

    make_directories(options.out_dir);
    FILE* events = open_output(options.out_dir + "/events.txt");
    FILE* steps = open_output(options.out_dir + "/steps.txt");
    FILE* dac = open_output(options.out_dir + "/dac.txt");
    std::array<DacChannel, kDacChannels> channels = default_dac_channels();
    int n = lane.states();

    for (long window = 0; window < options.windows; ++window) {
        for (const EdgeRecord& record : records[window]) lane.push(encode_record(record), sources);
        std::optional<StepResult> result = lane.push(encode_token(uint16_t(window)), sources);
        if (!result) throw std::runtime_error("the lane did not step");

        for (const SwitchChange& change : result->changes)
            std::fprintf(events, "%ld %d %d %d %c\n", window, change.time, change.index, change.state, change.kind);

        std::fprintf(steps, "%ld %d %d %s %d %03x", window, result->events, result->retries, kCutNames[result->cut],
                     result->cycles, result->vector);
        for (int64_t value : result->output) std::fprintf(steps, " %lld", (long long)value);
        for (int i = 0; i < n; ++i) std::fprintf(steps, " %lld", (long long)result->state[i]);
        std::fputc('\n', steps);

        std::array<std::array<int64_t, kOutputs>, kLanes> outputs{};
        outputs[options.lane] = result->output;
        std::fprintf(dac, "%ld", window);
        for (uint16_t word : dac_words(outputs, channels)) std::fprintf(dac, " %04x", word);
        std::fputc('\n', dac);
    }
    std::fclose(events);
    std::fclose(steps);
    std::fclose(dac);

    FILE* counters = open_output(options.out_dir + "/counters.txt");
    for (int c = 0; c < kCounterCount; ++c) std::fprintf(counters, "%s %u\n", kCounterNames[c], lane.counter(Counter(c)));
    std::fprintf(counters, "FAULT %d\n", lane.fault() ? 1 : 0);
    std::fprintf(counters, "FAULT_CAUSE %d\n", lane.fault_cause());
    std::fclose(counters);

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::printf("grassbird_model: %ld windows in %.3f s, %u events, %u retries, %u cuts, fault %d\n",
                options.windows, seconds, lane.counter(kEvents), lane.counter(kRetries),
                lane.counter(kCutFourth) + lane.counter(kCutRetry) + lane.counter(kCutCycles), lane.fault_cause());
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    try {
        return options.events_table ? events_table(options) : run_case(options);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "grassbird_model: %s\n", error.what());
        return 1;
    }
}
