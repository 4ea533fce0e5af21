// ============================================================================
// grassbird_model.h  Bit-exact solver lane and scenario model
// ============================================================================

#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <functional>
#include <optional>
#include <string>
#include <vector>

namespace grassbird {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------
constexpr int kMaxStates = 13;
constexpr int kSources = 4;
constexpr int kSwitches = 12;
constexpr int kOutputs = 4;
constexpr int kGates = 8;
constexpr int kMultipliers = 24;
constexpr int kMemoryWords = 1024;
constexpr int kTableEntries = 4096;
constexpr int kRecordsPerWindow = 16;
constexpr int kSamplesPerWindow = 150;
constexpr int kStepTime = 65536;
constexpr int kDacChannels = 24;
constexpr int kLanes = 6;

// ----------------------------------------------------------------------------
// Arithmetic helpers
// ----------------------------------------------------------------------------
constexpr int64_t kMax36 = (int64_t(1) << 35) - 1;
constexpr int64_t kMin36 = -(int64_t(1) << 35);

int64_t sat36(__int128 value);
int64_t round16(__int128 product);
int64_t sign_extend(uint64_t value, int bits);
int64_t operand_rounded(int64_t v);
int64_t row_rounded(const int32_t* coefficient, const int64_t* operand_hi, int width, int shift);
int64_t row_fresh(const int32_t* coefficient_hi, const int32_t* coefficient_lo,
                  const int32_t* extension, const int64_t* v, int width, int shift);
int fraction(int64_t y0, int64_t dy);
int64_t parabola(int64_t dx, int64_t ec, int tau);
int gate_time(int sample_index);

// ----------------------------------------------------------------------------
// Register port status codes
// ----------------------------------------------------------------------------
enum Status : uint8_t {
    kOk = 0x00,
    kBadCommand = 0x01,
    kBadAddress = 0x02,
    kReadOnly = 0x03,
    kLaneRunning = 0x04,
};

// ----------------------------------------------------------------------------
// Lane register offsets
// ----------------------------------------------------------------------------
namespace reg {
constexpr uint32_t kControl = 0x000000;
constexpr uint32_t kStatus = 0x000004;
constexpr uint32_t kShape = 0x000008;
constexpr uint32_t kBand = 0x00000C;
constexpr uint32_t kSwitchInit = 0x000010;
constexpr uint32_t kSwitchVector = 0x000014;
constexpr uint32_t kDeviceKind = 0x000018;
constexpr uint32_t kGateMap = 0x00001C;
constexpr uint32_t kHint = 0x000040;
constexpr uint32_t kCounters = 0x000080;
constexpr uint32_t kState = 0x010000;
constexpr uint32_t kOutput = 0x020000;
constexpr uint32_t kCoefficient = 0x100000;
constexpr uint32_t kTopology = 0x200000;
}  // namespace reg

enum Counter {
    kSteps, kEvents, kGateEvents, kDiodeEvents, kRetries, kCutFourth, kCutRetry, kCutCycles,
    kInvalidVector, kShootThrough, kCyclesLast, kCyclesMax, kOverflow, kCounterCount
};
extern const char* const kCounterNames[kCounterCount];

enum Cut { kCutNone = 0, kCutByFourth = 1, kCutByRetry = 2, kCutByCycles = 3 };
extern const char* const kCutNames[4];

enum FaultCause { kFaultNone = 0, kFaultInvalid = 1, kFaultRetry = 2, kFaultShootThrough = 3 };

enum Role { kUnused = 0, kRoleState = 1, kRoleKrow = 2, kRoleChi = 3, kRoleClo = 4, kRoleCext = 5,
            kRoleOut = 6, kRoleKout = 7, kRoleCurv = 8 };

constexpr int kSourceChangeShift = 8;

// Extended state rows (model only): the STATE descriptor flag, and the first column of the second pair of
// words, the main coefficients in the STATE memory and the extension in the memory of its CURV row
constexpr uint32_t kExtensionFlag = 1u << 4;
constexpr int kExtensionColumn = 16;

uint32_t descriptor(int role, int index, int shift);

enum DeviceKind { kNone = 0, kTransistor = 1, kDiode = 2 };

// ----------------------------------------------------------------------------
// Cycle table
// ----------------------------------------------------------------------------
struct CycleCosts {
    int pass_fixed = 11;
    int divide = 9;
    int retry_issue = 3;
    int event_issue = 7;
    int event_issue_wide = 9;
    int event_narrow = 6;
    int event_reload = 5;
    int finish = 13;
    int finish_multi = 18;
    int cut_before_pass = 15;
    int cut_retry = 19;
    int reload = 3;
    int no_state = 1;

    // alternative lanes, model only
    int event_wide_extra = 1;
    bool speculate = false;
    bool extended_state = false;
    int column_start = 1;
    int sum_offset = 5;
    int interpolate_lead = 9;
    int sign_lead = 10;

    int batch(int width, int monitor_quads, int crossings) const
    {
        return width + monitor_quads + pass_fixed + divide * crossings;
    }
    int event_delay(int states, int sources) const
    {
        return states + sources <= event_narrow ? event_issue
                                                : std::max(event_issue_wide, states + sources + event_wide_extra);
    }

    // DECIDE to the next pass issue, and DECIDE to publish
    int event_after(int batches, int width, int states, int sources) const
    {
        int delay = event_delay(states, sources);
        return batches > 1 ? width + event_reload + delay : delay + (states == 0 ? no_state : 0);
    }
    int finish_after(int batches, int width, int states) const
    {
        return batches > 1 ? width + states + finish_multi : states + finish + (states == 0 ? no_state : 0);
    }

    // budget term added to the issue cycle of a checked pass
    int guard(int batches, int width, int states, int monitor_quads) const
    {
        return batches * (width + pass_fixed + monitor_quads) + finish_after(batches, width, states);
    }

    // Speculation on known times, one batch only. The du columns go first, the pass of a pending gate edge
    // is issued from the row sums before DECIDE, and otherwise the finish is interpolated before DECIDE.
    int speculative_event_delay(int states, int sources) const
    {
        return std::max(retry_issue, event_delay(states, sources) - sources);
    }
    int speculative_issue(int width, int sources) const
    {
        return width + std::max(column_start, sum_offset + interpolate_lead - column_start - sources);
    }
    int sign_decide(int sums_final, int items, int plain_decide, int crossings) const
    {
        return crossings ? std::max(sums_final + items, plain_decide - 1) + crossings - 1 + sign_lead : plain_decide;
    }
    int speculative_publish(int issue, int decide, int width, int states) const
    {
        return std::max(decide + 1, issue + width + sum_offset + states + finish + 1 + (states == 0 ? no_state : 0));
    }
    int speculative_guard(int width, int states, int monitor_quads) const
    {
        return speculative_publish(0, width + pass_fixed + monitor_quads, width, states);
    }
};

// Lane variants of the model: the present lane, a pipeline built for the 90 MHz solve clock,
// speculation on known times on either pipeline, and state rows in the three-product form.
CycleCosts lane_costs(bool pipeline90, bool speculate, bool extended_state = false);

// ----------------------------------------------------------------------------
// Edge records and window tokens
// ----------------------------------------------------------------------------
struct EdgeRecord {
    int sample = 0;
    uint8_t gates = 0;
    bool shoot_through = false;
};

uint32_t encode_record(const EdgeRecord& record);
uint32_t encode_token(uint16_t window);
bool is_token(uint32_t word);
EdgeRecord decode_record(uint32_t word);

struct GateChange {
    int64_t time_ps;
    uint8_t gates;
};

struct Leg {
    int first;
    int second;
};

bool shoot_through(uint8_t gates, const std::vector<Leg>& legs);

// Records of windows 0 to windows - 1 by the sampler rule
std::vector<std::vector<EdgeRecord>> sample_gates(const std::vector<GateChange>& changes,
                                                  const std::vector<Leg>& legs, int windows);

// ----------------------------------------------------------------------------
// Source generator (one lane's part of scenario control)
// ----------------------------------------------------------------------------
int64_t sine_table(int index);
int64_t sine_value(uint32_t phase);

struct SourceRegisters {
    uint32_t mode = 0;
    int64_t offset = 0;
    int64_t amplitude = 0;
    uint32_t phase = 0;
    uint32_t frequency = 0;
    uint32_t offset_low = 0;
    uint32_t amplitude_low = 0;
};

class SourceGenerator {
public:
    Status write(uint32_t offset, uint32_t data);
    Status read(uint32_t offset, uint32_t& data) const;
    int64_t value(int source, uint32_t window) const;
    void sample(uint32_t window, int64_t start[kSources], int64_t change[kSources]) const;

    std::array<SourceRegisters, kSources> source{};
    uint32_t leg_pairs = 0;
};

// ----------------------------------------------------------------------------
// DAC scaling
// ----------------------------------------------------------------------------
uint16_t dac_word(int64_t output, int32_t gain, int32_t offset);

struct DacChannel {
    int lane;
    int output;
    int32_t gain;
    int32_t offset;
};

std::array<DacChannel, kDacChannels> default_dac_channels();
std::array<uint16_t, kDacChannels> dac_words(const std::array<std::array<int64_t, kOutputs>, kLanes>& outputs,
                                             const std::array<DacChannel, kDacChannels>& channels);

// ----------------------------------------------------------------------------
// Step result
// ----------------------------------------------------------------------------
struct SwitchChange {
    uint16_t window;
    int time;
    int index;
    int state;
    char kind;
};

struct StepResult {
    uint16_t window = 0;
    int start_offset = 0;
    int events = 0;
    int retries = 0;
    Cut cut = kCutNone;
    int cycles = 0;
    uint16_t vector = 0;
    int set = 0;
    bool invalid = false;         // step record bit 7, with a count at the boundary before the step
    bool shoot_through = false;   // step record bit 8
    std::array<int64_t, kOutputs> output{};
    std::array<int64_t, kMaxStates> state{};
    std::vector<SwitchChange> changes;
};

// ----------------------------------------------------------------------------
// Solver lane
// ----------------------------------------------------------------------------
struct RowSlot {
    int multiplier = -1;
    int batch = 0;
    int shift = 0;
    int extension = -1;
};

struct MonitorQuad {
    int index = 0;
    int batch = 0;
    int first = 0;
    std::array<int, 4> role{};
    std::array<int, 4> shift{};
};

struct SetLayout {
    std::array<RowSlot, kMaxStates> state{}, curv{};
    std::array<RowSlot, kOutputs> out{}, kout{};
    std::vector<MonitorQuad> monitors;
    std::array<int, 4> monitor_quads{};
    uint16_t live = 0;
    bool extended = false;
};

struct Segment {
    int time = 0;
    uint16_t vector = 0;
    int set = 0;
    std::array<int64_t, kMaxStates> start{};
    std::array<int64_t, kMaxStates> dx{}, ec{};
    std::array<int64_t, kSwitches> y0{}, dy{};
    std::array<int64_t, kOutputs> out0{}, dout{};
};

class Lane {
public:
    explicit Lane(CycleCosts costs = CycleCosts());

    // register port
    Status write(uint32_t offset, uint32_t data);
    Status read(uint32_t offset, uint32_t& data) const;

    // record FIFO: a token of a running lane runs its step with these sources, starting start_offset
    // cycles after the earliest start phase
    std::optional<StepResult> push(uint32_t word, const int64_t start[kSources],
                                   const int64_t change[kSources], int start_offset = 0);
    std::optional<StepResult> push(uint32_t word, const SourceGenerator& sources, int start_offset = 0);

    // state
    bool running() const { return run_; }
    bool fault() const { return fault_; }
    int fault_cause() const { return fault_cause_; }
    uint16_t vector() const { return vector_; }
    int set() const { return set_; }
    uint32_t counter(Counter c) const { return counters_[c]; }
    int64_t state(int i) const { return state_[i]; }
    int64_t output(int o) const { return output_[o]; }
    uint32_t run_window() const { return run_window_; }
    bool run_started() const { return run_started_; }
    uint32_t step_index() const { return step_index_; }

    // shape
    int states() const { return shape_ & 0xF; }
    int sources() const { return (shape_ >> 4) & 0x7; }
    int width() const { return (shape_ >> 8) & 0x1F; }
    int batches() const;
    int retry_limit() const { return (shape_ >> 16) & 0xF; }
    int monitor_quads() const { return (shape_ >> 20) & 0x7; }
    int cycle_budget() const { return (shape_ >> 24) & 0xFF; }
    int set_count() const { return 32 / batches(); }
    const SetLayout& layout(int set) const { return layouts_[set]; }
    std::vector<std::string> image_problems();
    void prepare();

    // one pass at an operand point, exposed for unit tests
    Segment pass(int set, uint16_t vector, const std::array<int64_t, kMaxStates>& x, int time,
                 const int64_t start[kSources], const int64_t change[kSources]) const;
    uint16_t inconsistent(const Segment& segment) const;
    uint16_t crossing(const Segment& segment) const;
    uint16_t apply_gates(uint16_t vector, uint8_t gates) const;
    uint16_t apply_crossing(uint16_t vector, int diode) const;

    CycleCosts costs;

private:
    struct Candidate {
        bool found = false;
        bool record = false;
        int diode = -1;
        int tau = 0;
    };

    void decode_layouts();
    void clear_counters();
    void count(Counter c, uint32_t amount = 1);
    void latch_fault(FaultCause cause);
    bool lookup(uint16_t vector, int& set) const;
    Candidate detect(const Segment& segment, const EdgeRecord* record) const;
    StepResult step(uint16_t window, const int64_t start[kSources], const int64_t change[kSources],
                    int start_offset);

    // configuration
    uint32_t shape_ = 0;
    uint32_t band_ = 0;
    uint32_t switch_init_ = 0;
    uint32_t device_kind_ = 0;
    uint32_t gate_map_ = 0xFFFFFFFF;
    std::array<uint32_t, kSwitches> hint_{};
    std::vector<std::array<uint32_t, kMemoryWords>> memory_;
    std::array<uint8_t, kTableEntries> table_{};
    std::vector<SetLayout> layouts_;
    std::vector<std::vector<int32_t>> coefficient_;

    // run state
    bool run_ = false;
    bool run_started_ = false;
    uint32_t run_window_ = 0;
    uint32_t step_index_ = 0;
    bool prepared_ = false;
    std::vector<std::string> problems_;
    bool fault_ = false;
    int fault_cause_ = 0;
    uint16_t last_window_ = 0;
    uint16_t vector_ = 0;
    int set_ = 0;
    uint16_t consistent_vector_ = 0;
    int consistent_set_ = 0;
    bool boundary_pending_ = false;
    bool boundary_invalid_ = false;
    std::array<int64_t, kMaxStates> state_{};
    std::array<int64_t, kOutputs> output_{};
    uint32_t state_low_ = 0;
    std::vector<EdgeRecord> records_;
    std::array<uint32_t, kCounterCount> counters_{};
};

// ----------------------------------------------------------------------------
// Case files
// ----------------------------------------------------------------------------
struct ImageWrite {
    bool lane;
    uint32_t offset;
    uint32_t data;
    int line;
};

std::vector<ImageWrite> read_image(const std::string& path);
std::vector<GateChange> read_gates(const std::string& path);
std::vector<Leg> read_legs(const std::string& meta_path);

// Loads an image into a halted lane and its sources, stops at the first refused write
std::string load_image(const std::vector<ImageWrite>& image, Lane& lane, SourceGenerator& sources);

// ----------------------------------------------------------------------------
// Events-per-step table
// ----------------------------------------------------------------------------
struct EventBudget {
    int batches;
    int no_event;
    int pass;
    int gate_event;
    int diode_event;
    int retry;
    int gate_events;
    int diode_events_with_retry;
};

int batches_for(int states, int live_monitors, int outputs = kOutputs);
EventBudget event_budget(const CycleCosts& costs, int states, int sources, int live_monitors, int budget,
                         int outputs = kOutputs, int monitor_quads = -1);

// Cycle count of one scripted step of one batch: each letter is the outcome of a pass, G a gate event,
// D a diode event with one division, R an inconsistent pass, F the finish. Returns the publish cycle, or
// -1 when the budget check cuts the step, and the events accepted before the end.
int scripted_cycles(const CycleCosts& costs, int states, int sources, int monitor_quads, int guard_quads,
                    int budget, const std::string& script, int* events = nullptr);

}  // namespace grassbird
