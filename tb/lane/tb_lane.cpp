// ============================================================================
// tb_lane.cpp  Solver lane testbench against the bit-exact model
// ============================================================================

#include <array>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vsolver_lane.h"
#include "grassbird_model.h"
#include "test_network.h"
#include "verilated.h"

using namespace grassbird;

namespace {

int passed = 0;
int failed = 0;
int plus_count = 0;
char** plus_arguments = nullptr;

struct Mismatch : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Output {
    uint16_t window;
    uint32_t value[kOutputs];
    uint64_t cycle;
};

// ----------------------------------------------------------------------------
// Bench around one lane
// ----------------------------------------------------------------------------
class Bench {
public:
    Bench(const std::string& name, uint64_t seed) : name_(name), random_(seed), offset_random_(seed + 1)
    {
        context_ = std::make_unique<VerilatedContext>();
        if (plus_count) context_->commandArgs(plus_count, plus_arguments);
        top_ = std::make_unique<Vsolver_lane>(context_.get());
        top_->clk = 0;
        top_->rst = 1;
        top_->reg_request = 0;
        top_->record_valid = 0;
        top_->source_valid = 0;
        top_->start_delay = 0;
        for (int c = 0; c < 16; ++c) tick();
        top_->rst = 0;
        for (int c = 0; c < 4; ++c) tick();
    }

    ~Bench() { top_->final(); }

    // check helpers
    void expect(const std::string& quantity, uint64_t expected, uint64_t got, long window = -1)
    {
        if (expected == got) {
            ++passed;
            return;
        }
        ++failed;
        char text[256];
        std::snprintf(text, sizeof text, "%s: window %ld: %s expected 0x%llx (%lld) got 0x%llx (%lld)", name_.c_str(),
                      window, quantity.c_str(), (unsigned long long)expected, (long long)expected,
                      (unsigned long long)got, (long long)got);
        if (std::getenv("TB_DUMP")) {
            std::printf("FAIL %s\n", text);
            return;
        }
        throw Mismatch(text);
    }

    void expect_true(const std::string& what, bool condition, long window = -1)
    {
        expect(what, 1, condition ? 1 : 0, window);
    }

    // one clock cycle: inputs are set, outputs sampled at the rising edge
    void tick()
    {
        // A first-word-fall-through FIFO keeps a word valid until it is popped, so gaps come only between words.
        bool present = !fifo_.empty();
        if (present && !presented_ && gap_percent_ && int(random_() % 100) < gap_percent_) present = false;
        presented_ = present;
        top_->record_valid = present;
        top_->record_data = present ? fifo_.front() : uint32_t(random_() & 0x3FFFF);

        // The offset is valid only with the answer, so other cycles carry noise.
        bool answer = source_pending_ && source_due_ == cycle_;
        top_->source_valid = answer;
        top_->start_delay = uint8_t(random_() & 0x7F);
        if (answer) {
            if (start_offsets_.empty()) throw std::logic_error("source answer without a chosen start offset");
            top_->start_delay = uint8_t(start_offsets_.front());
            start_offsets_.pop_front();
            int64_t start[kSources], change[kSources];
            sources_.sample(source_index_, start, change);
            for (int j = 0; j < kSources; ++j) {
                top_->source_start[j] = uint64_t(start[j]) & 0xFFFFFFFFFull;
                top_->source_change[j] = uint64_t(change[j]) & 0xFFFFFFFFFull;
            }
            source_pending_ = false;
            answers_.push_back(cycle_);
        }

        // Strobes are ignored while rst is high, because their registers are
        // cleared by the first clock edge and not before it.
        top_->clk = 0;
        top_->eval();
        bool in_reset = top_->rst;
        bool pop = present && top_->record_ready;
        bool request = !in_reset && top_->source_request;
        uint16_t request_window = top_->source_window;
        bool output = !in_reset && top_->output_valid;
        Output captured{top_->output_window, {}, cycle_};
        for (int o = 0; o < kOutputs; ++o) captured.value[o] = top_->output_value[o] & 0x3FFFF;
        reg_done_ = top_->reg_done;
        reg_status_ = top_->reg_status;
        reg_read_data_ = top_->reg_read_data;
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        top_->reg_request = 0;

        if (pop) {
            if (is_token(fifo_.front())) token_cycles_.push_back(cycle_);
            fifo_.pop_front();
            presented_ = false;
        }
        if (request) {
            expect_true("single outstanding source_request", !source_pending_, long(request_window));
            source_pending_ = true;
            source_due_ = cycle_ + random_() % 8;
            source_index_ = uint32_t(uint16_t(request_window - run_window_));
            requests_.push_back(request_window);
        }
        if (output) outputs_.push_back(captured);
        if (output) output_cycles_.push_back(captured.cycle);
        if (!in_reset) collect_quantities();
    }

    // quantity stream: words accumulate until the commit, and every commit is
    // matched with the published step of the same order
    struct Committed {
        std::array<uint64_t, 64> words;
        long delay;
    };

    void collect_quantities()
    {
        if (top_->quantity_valid) {
            unsigned index = top_->quantity_index;
            expect_true("quantity number below 35", index < 35, -1);
            quantity_words_[index & 63] = uint64_t(top_->quantity_value) & 0xFFFFFFFFFull;
        }
        if (!top_->quantity_commit) return;
        if (output_cycles_.empty()) {
            expect_true("quantity commit after a published step", false, -1);
            return;
        }
        committed_.push_back({quantity_words_, long(cycle_ - output_cycles_.front())});
        output_cycles_.pop_front();
        match_quantities();
    }

    void match_quantities()
    {
        while (!committed_.empty() && !quantity_expected_.empty()) {
            const StepResult result = quantity_expected_.front();
            const Committed got = committed_.front();
            quantity_expected_.pop_front();
            committed_.pop_front();
            long window = result.window;
            expect("quantity commit cycles after output_valid", 4, uint64_t(got.delay), window);
            for (int i = 0; i < kMaxStates; ++i)
                expect("quantity state " + std::to_string(i), uint64_t(result.state[i]) & 0xFFFFFFFFFull,
                       got.words[i], window);
            for (int o = 0; o < kOutputs; ++o)
                expect("quantity output " + std::to_string(o), uint64_t(result.output[o]) & 0xFFFFFFFFFull,
                       got.words[28 + o], window);
            uint64_t switches = got.words[32];
            expect("quantity switch vector", result.vector, switches & 0xFFF, window);
            expect("quantity set", uint64_t(result.set), (switches >> 20) & 0x1F, window);
            uint64_t record = got.words[33];
            expect("quantity events", uint64_t(std::min(result.events, 3)), record & 3, window);
            expect("quantity retries", uint64_t(std::min(result.retries, 3)), (record >> 2) & 3, window);
            expect("quantity cut by FOURTH", result.cut == kCutByFourth, (record >> 4) & 1, window);
            expect("quantity cut by RETRY", result.cut == kCutByRetry, (record >> 5) & 1, window);
            expect("quantity cut by CYCLES", result.cut == kCutByCycles, (record >> 6) & 1, window);
            expect("quantity cycles", uint64_t(std::min(result.cycles, 127)), (record >> 9) & 0x7F, window);
            expect("quantity window", result.window, got.words[34], window);
        }
    }

    // register port
    uint8_t access(bool write, uint32_t address, uint32_t data, uint32_t& read)
    {
        top_->reg_request = 1;
        top_->reg_write = write;
        top_->reg_address = address & 0xFFFFFF;
        top_->reg_write_data = data;
        for (int c = 0; c < 64; ++c) {
            tick();
            if (reg_done_) {
                read = reg_read_data_;
                if (c >= 32) expect_true("reg_done within 32 cycles", false);
                return reg_status_;
            }
        }
        char text[128];
        std::snprintf(text, sizeof text, "%s: no reg_done for %s at %06X", name_.c_str(), write ? "write" : "read",
                      address);
        ++failed;
        throw Mismatch(text);
    }

    uint8_t write(uint32_t address, uint32_t data)
    {
        uint32_t unused = 0;
        return access(true, address, data, unused);
    }

    uint32_t read(uint32_t address, uint8_t* status = nullptr)
    {
        uint32_t data = 0;
        uint8_t code = access(false, address, 0, data);
        if (status) *status = code;
        else expect("read status at " + hex(address), kOk, code);
        return data;
    }

    // write to both, expecting the same status
    void write_both(uint32_t address, uint32_t data, long window = -1)
    {
        uint8_t expected = model_.write(address, data);
        expect("status of write to " + hex(address), expected, write(address, data), window);
    }

    void load(const std::vector<ImageWrite>& image)
    {
        for (const ImageWrite& w : image) {
            if (w.lane) {
                uint8_t status = write(w.offset, w.data);
                uint8_t expected = model_.write(w.offset, w.data);
                if (status != expected || expected != kOk) {
                    ++failed;
                    char text[160];
                    std::snprintf(text, sizeof text, "%s: image line %d: write to %06X got status 0x%02X, model 0x%02X",
                                  name_.c_str(), w.line, w.offset, status, expected);
                    throw Mismatch(text);
                }
            } else {
                sources_.write(w.offset, w.data);
            }
        }
        ++passed;
    }

    void start()
    {
        write_both(reg::kControl, 1);
        run_started_ = false;
    }

    // Start offset of the next step: the fixed one, or a random one. Half the steps start on time, most
    // others 1 to 7 cycles late (7 is the latest start of the I/O timing), and one in ten later still.
    int next_offset()
    {
        if (fixed_offset_ >= 0) return fixed_offset_;
        uint64_t draw = offset_random_() % 100;
        if (draw < 50) return 0;
        if (draw < 90) return 1 + int(offset_random_() % 7);
        return 8 + int(offset_random_() % 120);
    }

    // the token of a window, with the model's step at the given start offset
    std::optional<StepResult> push_token(uint16_t number, int offset)
    {
        fifo_.push_back(encode_token(number));
        start_offsets_.push_back(offset);
        ++offset_counts_[offset == 0 ? 0 : offset <= 7 ? 1 : 2];
        return model_.push(encode_token(number), sources_, offset);
    }

    // push one window and compare its step
    StepResult window(uint16_t number, const std::vector<EdgeRecord>& records, bool compare_registers,
                      int offset = -1)
    {
        for (const EdgeRecord& record : records) {
            fifo_.push_back(encode_record(record));
            model_.push(encode_record(record), sources_);
        }
        if (!run_started_) {
            run_window_ = number;
            run_started_ = true;
        }
        std::optional<StepResult> result = push_token(number, offset >= 0 ? offset : next_offset());
        if (!result) throw std::logic_error("the model did not step");

        for (int c = 0; c < 20000 && outputs_.empty(); ++c) tick();
        expect_true("output_valid arrives", !outputs_.empty(), number);
        Output got = outputs_.front();
        outputs_.pop_front();
        check_output(*result, got, number);
        if (compare_registers) {
            for (int c = 0; c < 16; ++c) tick();
            check_registers(number);
        }
        return *result;
    }

    // compare every published step with the oldest expected one
    void drain(std::deque<StepResult>& expected)
    {
        while (!outputs_.empty()) {
            expect_true("output_valid without a pending step", !expected.empty(), outputs_.front().window);
            check_output(expected.front(), outputs_.front(), expected.front().window);
            outputs_.pop_front();
            expected.pop_front();
        }
    }

    void mark_run(uint16_t window)
    {
        run_window_ = window;
        run_started_ = true;
    }

    void check_output(const StepResult& result, const Output& got, long window)
    {
        quantity_expected_.push_back(result);
        match_quantities();
        expect("output_window", result.window, got.window, window);
        for (int o = 0; o < kOutputs; ++o)
            expect("output_value[" + std::to_string(o) + "]", uint64_t(result.output[o] >> 18) & 0x3FFFF,
                   got.value[o], window);
        if (!requests_.empty()) {
            expect("source_window", result.window, requests_.front(), window);
            requests_.pop_front();
        } else {
            expect_true("source_request before the step", false, window);
        }
        // Cycle 1 of a step follows the source answer, and output_valid follows the publish cycle.
        if (!answers_.empty()) {
            expect("step cycles (source answer to output_valid, less one)", uint64_t(result.cycles),
                   got.cycle - answers_.front() - 1, window);
            answers_.pop_front();
        } else {
            expect_true("source answer before the step", false, window);
        }
        if (!token_cycles_.empty()) {
            latency_.push_back({long(got.cycle - token_cycles_.front()), result.cycles});
            token_cycles_.pop_front();
        }
    }

    // compare one register read, status and data, with the model
    void compare_read(const std::string& quantity, uint32_t address, long window)
    {
        uint32_t expected = 0;
        uint8_t expected_status = model_.read(address, expected);
        uint8_t status = 0;
        uint32_t got = read(address, &status);
        if (std::getenv("TB_DUMP"))
            std::printf("  window %ld %-16s model %02X %08X lane %02X %08X\n", window, quantity.c_str(), expected_status,
                        expected, status, got);
        expect(quantity + " read status", expected_status, status, window);
        if (status == kOk) expect(quantity, expected, got, window);
    }

    void check_registers(long window)
    {
        for (int o = 0; o < kOutputs; ++o) {
            compare_read("OUTPUT[" + std::to_string(o) + "] low", reg::kOutput + 8 * o, window);
            compare_read("OUTPUT[" + std::to_string(o) + "] high", reg::kOutput + 8 * o + 4, window);
        }
        for (int i = 0; i < model_.states(); ++i) {
            compare_read("STATE[" + std::to_string(i) + "] low", reg::kState + 8 * i, window);
            compare_read("STATE[" + std::to_string(i) + "] high", reg::kState + 8 * i + 4, window);
        }
        compare_read("SWITCH_VECTOR", reg::kSwitchVector, window);
        compare_read("STATUS", reg::kStatus, window);
        for (int c = 0; c < kCounterCount; ++c) compare_read(kCounterNames[c], reg::kCounters + 4 * c, window);
        expect("lane_running", model_.running(), top_->lane_running, window);
        expect("lane_fault", model_.fault(), top_->lane_fault, window);
    }

    // clear RUN, wait for the step in progress, then compare the registers readable only while halted
    void halt_and_check(long window)
    {
        write_both(reg::kControl, 0, window);
        for (int c = 0; c < 2000 && top_->lane_running; ++c) tick();
        expect_true("lane_running falls after RUN is cleared", !top_->lane_running, window);
        idle(16);
        check_registers(window);
    }

    // The lane keeps whatever the last run left, and only the model starts fresh.
    void fresh_model(long window)
    {
        // COUNTER_CLEAR and FAULT_CLEAR
        expect("status of the clear before a new load", kOk, write(reg::kControl, 6), window);
        idle(16);
        expect_true("no step pending before a new load", outputs_.empty() && requests_.empty(), window);
        model_ = Lane();
        sources_ = SourceGenerator();

        // The stream receiver keeps numbers that the new network may never
        // send, so it starts from zero as after a solve reset.
        quantity_words_.fill(0);
    }

    void idle(int cycles)
    {
        for (int c = 0; c < cycles; ++c) tick();
    }

    static std::string hex(uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "%06X", value);
        return text;
    }

    Lane model_;
    SourceGenerator sources_;
    std::deque<uint32_t> fifo_;
    std::deque<Output> outputs_;
    std::deque<uint64_t> output_cycles_;
    std::deque<StepResult> quantity_expected_;
    std::array<uint64_t, 64> quantity_words_{};
    std::deque<Committed> committed_;
    std::deque<uint16_t> requests_;
    std::deque<uint64_t> token_cycles_;
    std::deque<uint64_t> answers_;
    std::deque<int> start_offsets_;
    std::array<int, 3> offset_counts_{};
    int fixed_offset_ = 0;
    std::vector<std::pair<long, int>> latency_;
    int gap_percent_ = 20;
    uint64_t cycle_ = 0;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vsolver_lane> top_;

private:
    std::string name_;
    std::mt19937_64 random_;
    std::mt19937_64 offset_random_;
    bool reg_done_ = false;
    uint8_t reg_status_ = 0;
    uint32_t reg_read_data_ = 0;
    bool source_pending_ = false;
    bool presented_ = false;
    uint64_t source_due_ = 0;
    uint32_t source_index_ = 0;
    uint16_t run_window_ = 0;
    bool run_started_ = false;
};

// ----------------------------------------------------------------------------
// Case runs
// ----------------------------------------------------------------------------
void report_latency(const std::string& name, const Bench& bench)
{
    if (bench.latency_.empty()) return;
    long low = 1 << 30, high = 0, offset_low = 1 << 30, offset_high = -(1 << 30);
    for (const auto& [cycles, model] : bench.latency_) {
        low = std::min(low, cycles);
        high = std::max(high, cycles);
        offset_low = std::min(offset_low, cycles - model);
        offset_high = std::max(offset_high, cycles - model);
    }
    std::printf("%s: token to output_valid %ld to %ld cycles, minus model cycles %ld to %ld\n", name.c_str(), low,
                high, offset_low, offset_high);
}

// Records arrive at their sample times and each token 90 solve cycles after the last, as from the sampler.
void run_paced(Bench& bench, const std::vector<std::vector<EdgeRecord>>& records, int windows)
{
    const uint64_t base = bench.cycle_ + 8;
    std::deque<StepResult> expected;
    for (int w = 0; w < windows; ++w) {
        for (const EdgeRecord& record : records[w]) {
            uint64_t due = base + 90 * uint64_t(w) + uint64_t(record.sample) * 90 / 150 + 4;
            while (bench.cycle_ < due) bench.tick();
            bench.fifo_.push_back(encode_record(record));
            bench.model_.push(encode_record(record), bench.sources_);
        }
        while (bench.cycle_ < base + 90 * uint64_t(w + 1) + 4) {
            bench.tick();
            bench.drain(expected);
        }
        if (w == 0) bench.mark_run(0);
        std::optional<StepResult> result = bench.push_token(uint16_t(w), bench.next_offset());
        if (!result) throw std::logic_error("the model did not step");
        expected.push_back(*result);
        bench.drain(expected);
    }
    for (int c = 0; c < 20000 && !expected.empty(); ++c) {
        bench.tick();
        bench.drain(expected);
    }
    bench.expect("steps still unpublished", 0, expected.size(), windows - 1);
}

// the first windows of an earlier network, halted, before the case's own load
void run_before(Bench& bench, const std::string& directory, int windows)
{
    std::vector<ImageWrite> image = read_image(directory + "/image.txt");
    std::vector<Leg> legs = read_legs(directory + "/meta.json");
    std::vector<std::vector<EdgeRecord>> records = sample_gates(read_gates(directory + "/gates.txt"), legs, windows);
    bench.load(image);
    bench.start();
    for (int w = 0; w < windows; ++w) bench.window(uint16_t(w), records[w], w == windows - 1);
    bench.halt_and_check(windows - 1);
    bench.fresh_model(windows - 1);
    std::printf("%s: %d windows run and halted before the next load\n",
                directory.substr(directory.find_last_of('/') + 1).c_str(), windows);
}

void run_case(const std::string& directory, int windows, int read_every, uint64_t seed, bool paced, int offset,
              const std::vector<std::string>& before, int before_windows)
{
    std::string name = directory.substr(directory.find_last_of('/') + 1);
    Bench bench(name, seed);
    bench.fixed_offset_ = offset;
    for (const std::string& earlier : before) run_before(bench, earlier, before_windows);
    std::vector<ImageWrite> image = read_image(directory + "/image.txt");
    std::vector<Leg> legs = read_legs(directory + "/meta.json");
    std::vector<std::vector<EdgeRecord>> records = sample_gates(read_gates(directory + "/gates.txt"), legs, windows);
    bench.load(image);
    bench.start();
    if (paced) {
        run_paced(bench, records, windows);
    } else {
        for (int w = 0; w < windows; ++w) {
            bool registers = w < 64 || (read_every > 0 && w % read_every == 0) || w == windows - 1;
            bench.window(uint16_t(w), records[w], registers);
        }
    }
    bench.halt_and_check(windows - 1);
    report_latency(name, bench);
    std::printf("%s: %d windows, %u events, %u retries, %u cuts compared\n", name.c_str(), windows,
                bench.model_.counter(kEvents), bench.model_.counter(kRetries),
                bench.model_.counter(kCutFourth) + bench.model_.counter(kCutRetry) + bench.model_.counter(kCutCycles));
    std::printf("%s: start offsets 0 in %d steps, 1 to 7 in %d, 8 to 127 in %d, %u CYCLES cuts\n", name.c_str(),
                bench.offset_counts_[0], bench.offset_counts_[1], bench.offset_counts_[2],
                bench.model_.counter(kCutCycles));
}

// ----------------------------------------------------------------------------
// Directed cases
// ----------------------------------------------------------------------------
struct Directed {
    const char* name;
    std::function<void(Bench&)> body;
};

void ramp_run(Bench& bench, const RampOptions& options)
{
    bench.load(ramp_network(options).image());
    bench.start();
}

// n = 0: a sine source alone crosses the threshold of diode 0 in both directions
TestNetwork source_only_network()
{
    TestNetwork net;
    net.states = 0;
    net.sources = 1;
    net.band = 1 << 17;
    net.kind = {kDiode, kTransistor};
    net.gate[0] = 1;
    net.source[0].mode = 2;
    net.source[0].amplitude = fixed36(0.5);
    net.source[0].frequency = uint32_t(4294967296.0 / 16);
    for (int c = 0; c < 4; ++c) {
        TestSet set;
        set.monitor[0] = {1, 0};
        set.monitor_change[0] = {0, 1};
        set.output[0] = {0.5, 0};
        set.output_change[0] = {0, 0.5};
        set.output[1] = {0, 0};
        net.sets.push_back(set);
    }
    for (int vector = 0; vector < 4; ++vector) net.table[uint16_t(vector)] = vector;
    return net;
}

void run_source_only(Bench& bench)
{
    for (int w = 0; w < 40; ++w)
        bench.window(uint16_t(w), w % 5 == 2 ? std::vector<EdgeRecord>{{70, 0x01, false}}
                                             : std::vector<EdgeRecord>{{30, 0x00, false}}, w < 8);
    bench.expect_true("model diode events", bench.model_.counter(kDiodeEvents) >= 4, 39);
}

const std::vector<Directed>& directed_cases()
{
    static const std::vector<Directed> cases = {
        {"three_events_retry",
         [](Bench& bench) {
             ramp_run(bench, RampOptions());
             StepResult step = bench.window(0, {{100, 0x01, false}}, true);
             bench.expect("model events", 3, step.events, 0);
             bench.expect("model retries", 1, step.retries, 0);
             bench.window(1, {}, true);
             bench.window(2, {{3, 0x00, false}}, true);
         }},
        {"fourth_event_boundary",
         [](Bench& bench) {
             ramp_run(bench, RampOptions());
             StepResult step = bench.window(0, {{100, 0x01, false}, {120, 0x00, false}}, true);
             bench.expect("model cut", kCutByFourth, step.cut, 0);
             bench.window(1, {}, true);
         }},
        {"no_table_entry",
         [](Bench& bench) {
             RampOptions options;
             options.retry_on_first = false;
             ramp_run(bench, options);
             bench.window(0, {{10, 0x01, false}, {20, 0x03, false}, {30, 0x02, false}}, true);
             bench.expect("model invalid vectors", 1, bench.model_.counter(kInvalidVector), 0);
             bench.window(1, {{40, 0x03, false}}, true);
             bench.window(2, {}, true);
         }},
        {"retry_limit",
         [](Bench& bench) {
             RampOptions options;
             options.oscillate = true;
             options.retry_limit = 2;
             ramp_run(bench, options);
             StepResult step = bench.window(0, {}, true);
             bench.expect("model cut", kCutByRetry, step.cut, 0);
             bench.window(1, {}, true);
             bench.write_both(reg::kControl, 3);
             bench.window(2, {}, true);
         }},
        {"shoot_through",
         [](Bench& bench) {
             RampOptions options;
             options.retry_on_first = false;
             ramp_run(bench, options);
             bench.window(0, {{10, 0x01, false}, {11, 0x03, true}, {12, 0x02, false}}, true);
             bench.expect("model shoot-through", 1, bench.model_.counter(kShootThrough), 0);
             bench.window(1, {{149, 0x03, true}}, true);
             bench.window(2, {{0, 0x01, false}}, true);
         }},
        {"cycle_cut",
         [](Bench& bench) {
             RampOptions options;
             options.cycle_budget = 80;
             ramp_run(bench, options);
             StepResult step = bench.window(0, {{100, 0x01, false}}, true);
             bench.expect("model cut", kCutByCycles, step.cut, 0);
             bench.window(1, {}, true);
         }},
        {"late_start",
         [](Bench& bench) {
             // the same windows on time, one cycle late, at the latest start of the I/O timing and far behind
             RampOptions options;
             options.cycle_budget = 80;
             ramp_run(bench, options);
             uint16_t number = 0;
             for (int offset : {0, 1, 7, 40, 127}) {
                 bench.window(number++, {{100, 0x01, false}}, true, offset);
                 bench.window(number++, {{3, 0x00, false}}, true, offset);
             }
         }},
        {"budget_boundary",
         [](Bench& bench) {
             // The smallest budget whose first check, for the pass after the first event, lets the step go on is
             // found on a scratch model.
             // The lane then runs at that budget, one below and one above, on time and seven cycles late.
             auto first_step = [](int budget, int offset) {
                 RampOptions options;
                 options.cycle_budget = budget;
                 Lane scratch;
                 SourceGenerator sources;
                 std::string refused = load_image(ramp_network(options).image(), scratch, sources);
                 if (!refused.empty()) throw std::logic_error(refused);
                 scratch.write(reg::kControl, 1);
                 scratch.push(encode_record({100, 0x01, false}), sources);
                 return *scratch.push(encode_token(0), sources, offset);
             };
             StepResult first_cut = first_step(1, 0);
             int boundary = 2;
             while (boundary < 240 && first_step(boundary, 0).cycles == first_cut.cycles) ++boundary;
             bench.expect("model cut at the first check", kCutByCycles, first_cut.cut);
             bench.expect("model events when the first check cuts", 0, first_cut.events);
             bench.expect("model retries before the first check", 0, first_cut.retries);
             bench.expect_true("boundary budget found", boundary < 240);
             std::printf("budget_boundary: the check for the pass after the first event is on the boundary at CYCLE_BUDGET %d\n",
                         boundary);

             for (int offset : {0, 7}) {
                 for (int budget = boundary + offset - 1; budget <= boundary + offset + 1; ++budget) {
                     Bench lane("budget_boundary budget " + std::to_string(budget) + " offset " +
                                    std::to_string(offset), 1);
                     RampOptions options;
                     options.cycle_budget = budget;
                     ramp_run(lane, options);
                     StepResult step = lane.window(0, {{100, 0x01, false}}, true, offset);
                     lane.expect("model cut at the first check", budget - offset < boundary,
                                 step.cycles == first_cut.cycles, 0);
                     lane.window(1, {}, true, offset);
                     lane.halt_and_check(1);
                 }
             }
         }},
        {"band_edge",
         [](Bench& bench) {
             // Diode 0 is on with a monitor of the forbidden sign and a slope of the allowed one. Its fresh row has
             // shift 0 and an extension word of 1, and x = -3 * 2**18 makes z / 2**8 odd (-100,663,299), so the
             // round bit below the fresh sum decides y0 = -50,331,649. BAND is searched on a scratch model for the
             // smallest value at which the first pass is consistent, which must be |y0|, and the lane runs at that
             // band and one below.
             auto edge_network = [](uint32_t band) {
                 TestNetwork net;
                 net.states = 1;
                 net.sources = 1;
                 net.band = band;
                 net.switch_init = 0x001;
                 net.kind = {kDiode};
                 net.state[0] = -3.0 / (1 << 17);
                 net.source[0].mode = 1;
                 net.source[0].offset = fixed36(0.5);

                 // columns x0, u0, du0
                 TestSet off, on;
                 off.monitor[0] = {0, -0.5, 0};
                 off.monitor_change[0] = {0, 0, 0};
                 off.output[0] = {1, 0, 0};
                 on.monitor[0] = {64 + std::ldexp(1.0, -19), 0, 0};
                 on.monitor_change[0] = {0, 0.5, 0};
                 on.output[0] = {1, 0, 0};
                 net.sets = {off, on};
                 net.table[0] = 0;
                 net.table[1] = 1;
                 return net;
             };
             auto first_step = [&](uint32_t band) {
                 Lane scratch;
                 SourceGenerator sources;
                 std::string refused = load_image(edge_network(band).image(), scratch, sources);
                 if (!refused.empty()) throw std::logic_error(refused);
                 scratch.write(reg::kControl, 1);
                 return *scratch.push(encode_token(0), sources);
             };

             uint32_t low = 0;
             uint32_t high = 1u << 31;
             bench.expect("model retries at BAND 0", 1, first_step(low).retries);
             bench.expect("model retries at BAND 2**31", 0, first_step(high).retries);
             while (high - low > 1) {
                 uint32_t middle = low + (high - low) / 2;
                 (first_step(middle).retries ? low : high) = middle;
             }
             bench.expect("smallest consistent BAND", 50331649, high);

             for (uint32_t band : {high - 1, high}) {
                 Bench lane("band_edge band " + std::to_string(band), 1);
                 lane.load(edge_network(band).image());
                 lane.start();
                 StepResult step = lane.window(0, {}, true, 0);
                 lane.expect("model retries", band < high ? 1 : 0, step.retries, 0);
                 lane.window(1, {}, true);
                 lane.halt_and_check(1);
             }
         }},
        {"cut_at_shoot_through",
         [](Bench& bench) {
             // a shoot-through record that wins a pass the budget check cuts is still counted
             RampOptions options;
             options.retry_on_first = false;
             options.cycle_budget = 60;
             ramp_run(bench, options);
             StepResult step = bench.window(0, {{10, 0x03, true}, {12, 0x01, false}}, true);
             bench.expect("model cut", kCutByCycles, step.cut, 0);
             bench.expect("model shoot-through", 1, bench.model_.counter(kShootThrough), 0);
             bench.window(1, {}, true, 7);
         }},
        {"run_at_token",
         [](Bench& bench) {
             bench.load(ramp_network().image());
             bench.fifo_.push_back(encode_record({5, 0x01, false}));
             bench.fifo_.push_back(encode_token(7));
             bench.fifo_.push_back(encode_token(8));
             bench.idle(200);
             bench.expect("outputs while halted", 0, bench.outputs_.size(), 8);
             bench.expect("FIFO drained while halted", 0, bench.fifo_.size(), 8);
             bench.start();
             bench.window(9, {{100, 0x01, false}}, true);
             bench.window(10, {}, true);
         }},
        {"lane_running",
         [](Bench& bench) {
             bench.load(ramp_network().image());
             bench.start();
             bench.window(0, {}, true);
             bench.write_both(reg::kCoefficient + 4 * 5, 0x12345);
             bench.write_both(reg::kTopology + 4 * 3, 0);
             bench.write_both(reg::kState, 0);
             bench.write_both(reg::kState + 4, 0);
             bench.write_both(reg::kShape, 0);
             bench.write_both(reg::kBand, 0);
             bench.write_both(reg::kSwitchInit, 1);
             bench.write_both(reg::kHint + 8, 0);
             bench.write_both(reg::kStatus, 0);
             bench.write_both(reg::kCounters, 0);
             bench.write_both(0x000030, 0);
             bench.window(1, {}, true);
             bench.write_both(reg::kControl, 0);
             bench.idle(200);
             bench.write_both(reg::kCoefficient + 4 * 5, 0x12345);
             uint8_t status = 0;
             bench.expect("COEFF read back", 0x12345, bench.read(reg::kCoefficient + 4 * 5, &status));
             bench.expect("COEFF read status", kOk, status);
         }},
        {"overflow",
         [](Bench& bench) {
             bench.load(ramp_network().image());
             bench.start();
             std::vector<EdgeRecord> records;
             for (int k = 0; k < 18; ++k) records.push_back({5 + 5 * k, uint8_t(k & 1 ? 0x00 : 0x01), false});
             bench.window(0, records, true);
             bench.expect("model overflow", 2, bench.model_.counter(kOverflow), 0);
             bench.window(1, {}, true);
         }},
        {"retry_at_start",
         [](Bench& bench) {
             RampOptions options;
             options.oscillate = true;
             options.retry_limit = 2;
             TestNetwork net = ramp_network(options);
             net.switch_init = 0x005;
             bench.load(net.image());
             bench.start();
             StepResult step = bench.window(0, {}, true);
             bench.expect("model cut", kCutByRetry, step.cut, 0);
             bench.expect("model events", 0, step.events, 0);
             bench.window(1, {{50, 0x01, false}}, true);
         }},
        {"invalid_switch_init",
         [](Bench& bench) {
             TestNetwork net = ramp_network();
             net.switch_init = 0x018;
             bench.load(net.image());
             bench.start();
             bench.window(0, {}, true);
             bench.expect_true("model invalid vector", bench.model_.counter(kInvalidVector) > 0, 0);
             bench.window(1, {{30, 0x00, false}}, true);
             bench.window(2, {}, true);
         }},
        {"boundary_after_cut",
         [](Bench& bench) {
             RampOptions options;
             options.retry_on_first = false;
             ramp_run(bench, options);
             StepResult step = bench.window(0, {{10, 0x01, false}, {20, 0x02, false}, {140, 0x00, false},
                                                {149, 0x03, true}}, true);
             bench.expect("model cut", kCutByFourth, step.cut, 0);
             bench.window(1, {{0, 0x01, false}}, true);
             step = bench.window(2, {{60, 0x00, false}, {61, 0x02, false}, {62, 0x00, false}, {63, 0x03, false}}, true);
             bench.window(3, {}, true);
         }},
        {"diode_hints",
         [](Bench& bench) {
             // Diode 0 turning on also switches diode 1 on, and diode 2 turning off also switches
             // diode 1 off, each a retry too early, so both mask directions reach the retry path.
             TestNetwork net = swing_network(40);
             net.hint[0] = make_hint(0x002, 0x000, -1);
             net.hint[2] = make_hint(0x000, 0x002, -1);
             bench.load(net.image());
             bench.start();
             for (int w = 0; w < 120; ++w) bench.window(uint16_t(w), {}, w < 8 || w % 10 == 0);
             bench.expect("model diode events", 18, bench.model_.counter(kDiodeEvents), 119);
             bench.expect("model retries from the hints", 6, bench.model_.counter(kRetries), 119);
         }},
        {"two_batches",
         [](Bench& bench) {
             // an empty second batch: every pass costs a second w + 11, and events and finishes reload batch 0
             TestNetwork net = ramp_network();
             net.batches = 2;
             bench.load(net.image());
             bench.start();
             // The pass after the third event would end past a budget of 255, so that event is not taken.
             StepResult step = bench.window(0, {{100, 0x01, false}}, true);
             bench.expect("model events", 2, step.events, 0);
             bench.expect("model cut", kCutByCycles, step.cut, 0);
             bench.window(1, {}, true);
             bench.window(2, {{3, 0x00, false}}, true);
         }},
        {"no_states",
         [](Bench& bench) {
             bench.load(source_only_network().image());
             bench.start();
             run_source_only(bench);
         }},
        {"load_after_load",
         [](Bench& bench) {
             // the ramp network, halted, then the network without states on the same lane
             ramp_run(bench, RampOptions());
             bench.window(0, {{100, 0x01, false}}, true);
             bench.window(1, {}, true);
             bench.window(2, {{3, 0x00, false}}, true);
             bench.halt_and_check(2);
             bench.fresh_model(2);
             bench.load(source_only_network().image());
             bench.start();
             run_source_only(bench);
         }},
        {"counter_clear",
         [](Bench& bench) {
             ramp_run(bench, RampOptions());
             bench.window(0, {{100, 0x01, false}}, true);
             bench.write_both(reg::kControl, 5);
             bench.idle(20);
             bench.check_registers(0);
             bench.window(1, {}, true);
         }},
    };
    return cases;
}

[[noreturn]] void usage()
{
    std::fprintf(stderr,
                 "usage: tb_lane --case DIR [--windows N] [--read-every K] [--seed S] [--paced] [--offset C]\n"
                 "               [--after DIR]... [--after-windows N]\n"
                 "       tb_lane --directed [NAME]\n"
                 "Each check stops the run at the first mismatch. Case steps start at random offsets unless\n"
                 "--offset fixes one (0 to 127). Each --after network is loaded and run first, then halted,\n"
                 "and the case is compared with a fresh model. Plus arguments go to Verilator.\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv)
{
    std::string case_dir, directed;
    bool run_directed = false;
    int windows = 2000, read_every = 100;
    bool paced = false;
    int offset = -1;
    uint64_t seed = 1;
    std::vector<std::string> before;
    int before_windows = 300;
    plus_count = argc;
    plus_arguments = argv;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (option == "--case") case_dir = value();
        else if (option == "--windows") windows = std::atoi(value());
        else if (option == "--read-every") read_every = std::atoi(value());
        else if (option == "--seed") seed = std::strtoull(value(), nullptr, 0);
        else if (option == "--paced") paced = true;
        else if (option == "--after") before.push_back(value());
        else if (option == "--after-windows") before_windows = std::atoi(value());
        else if (option == "--offset") {
            offset = std::atoi(value());
            if (offset < 0 || offset > 127) usage();
        }
        else if (option == "--directed") {
            run_directed = true;
            if (i + 1 < argc && argv[i + 1][0] != '-' && argv[i + 1][0] != '+') directed = argv[++i];
        } else if (option.rfind("+", 0) == 0) continue;
        else usage();
    }
    if (case_dir.empty() && !run_directed) usage();

    try {
        if (run_directed) {
            bool found = false;
            for (const Directed& test : directed_cases()) {
                if (!directed.empty() && directed != test.name) continue;
                found = true;
                try {
                    Bench bench(test.name, seed);
                    test.body(bench);
                    if (bench.model_.running()) bench.halt_and_check(-1);
                    std::printf("PASS %s\n", test.name);
                } catch (const Mismatch& mismatch) {
                    std::printf("FAIL %s\n", mismatch.what());
                }
            }
            if (!found) {
                std::printf("FAIL no directed case named %s\n", directed.c_str());
                ++failed;
            }
        } else {
            run_case(case_dir, windows, read_every, seed, paced, offset, before, before_windows);
        }
    } catch (const Mismatch& mismatch) {
        std::printf("FAIL %s\n", mismatch.what());
    } catch (const std::exception& error) {
        std::printf("FAIL %s\n", error.what());
        ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
