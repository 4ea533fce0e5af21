// ============================================================================
// lane.cpp  Solver lane registers, step algorithm and cycle count
// ============================================================================

#include <algorithm>
#include <cstdio>

#include "grassbird_model.h"

namespace grassbird {

const char* const kCounterNames[kCounterCount] = {
    "STEPS", "EVENTS", "GATE_EVENTS", "DIODE_EVENTS", "RETRIES", "CUT_FOURTH", "CUT_RETRY",
    "CUT_CYCLES", "INVALID_VECTOR", "SHOOT_THROUGH", "CYCLES_LAST", "CYCLES_MAX", "OVERFLOW"};

const char* const kCutNames[4] = {"-", "FOURTH", "RETRY", "CYCLES"};

CycleCosts lane_costs(bool pipeline90, bool speculate, bool extended_state)
{
    CycleCosts costs;
    costs.speculate = speculate;
    costs.extended_state = extended_state;
    if (!pipeline90) return costs;

    // Stages merged for the 90 MHz solve clock, two radix-4 steps of the divider per cycle
    costs.pass_fixed = 5;
    costs.divide = 5;
    costs.retry_issue = 2;
    costs.event_issue = 3;
    costs.event_issue_wide = 5;
    costs.event_wide_extra = -3;
    costs.event_reload = 2;
    costs.finish = 7;
    costs.finish_multi = 9;
    costs.cut_before_pass = 9;
    costs.cut_retry = 10;
    costs.reload = 0;
    costs.column_start = 0;
    costs.sum_offset = 2;
    costs.interpolate_lead = 4;
    costs.sign_lead = 4;
    return costs;
}

Lane::Lane(CycleCosts costs_in)
    : costs(costs_in), memory_(kMultipliers), layouts_(32), coefficient_(kMultipliers)
{
    for (auto& words : memory_) words.fill(0);
}

int Lane::batches() const
{
    int code = (shape_ >> 14) & 3;
    return code == 0 ? 1 : code == 1 ? 2 : 4;
}

// ----------------------------------------------------------------------------
// Register port
// ----------------------------------------------------------------------------
Status Lane::write(uint32_t offset, uint32_t data)
{
    if (offset & 3 || offset > 0xFFFFFF) return kBadAddress;

    // run control
    if (offset == reg::kControl) {
        if (data & 2) {
            fault_ = false;
            fault_cause_ = 0;
        }
        if (data & 4) clear_counters();
        bool run = data & 1;
        if (run && !run_) {
            prepare();
            run_started_ = false;
            step_index_ = 0;
            boundary_pending_ = false;
            boundary_invalid_ = false;
            vector_ = switch_init_ & 0xFFF;
            set_ = 0;
            consistent_vector_ = vector_;
            consistent_set_ = 0;
            records_.clear();
        }
        run_ = run;
        return kOk;
    }

    // read-only registers
    bool read_only = offset == reg::kStatus || offset == reg::kSwitchVector ||
                     (offset >= reg::kCounters && offset <= reg::kCounters + 4 * (kCounterCount - 1)) ||
                     (offset >= reg::kOutput && offset < reg::kOutput + 8 * kOutputs);
    if (read_only) return kReadOnly;

    // configuration, states and memories, writable only while halted
    uint32_t* target = nullptr;
    int state_index = -1;
    bool state_high = false;
    int multiplier = -1, address = 0, entry = -1;
    if (offset == reg::kShape) target = &shape_;
    else if (offset == reg::kBand) target = &band_;
    else if (offset == reg::kSwitchInit) target = &switch_init_;
    else if (offset == reg::kDeviceKind) target = &device_kind_;
    else if (offset == reg::kGateMap) target = &gate_map_;
    else if (offset >= reg::kHint && offset < reg::kHint + 4 * kSwitches) target = &hint_[(offset - reg::kHint) / 4];
    else if (offset >= reg::kState && offset < reg::kState + 8 * kMaxStates) {
        state_index = (offset - reg::kState) / 8;
        state_high = (offset - reg::kState) % 8 == 4;
    } else if (offset >= reg::kCoefficient && offset < reg::kCoefficient + 4 * kMultipliers * kMemoryWords) {
        uint32_t word = (offset - reg::kCoefficient) / 4;
        multiplier = int(word / kMemoryWords);
        address = int(word % kMemoryWords);
    } else if (offset >= reg::kTopology && offset < reg::kTopology + 4 * kTableEntries) {
        entry = int((offset - reg::kTopology) / 4);
    } else {
        return kBadAddress;
    }
    if (run_) return kLaneRunning;

    prepared_ = false;
    if (target) *target = data;
    else if (state_index >= 0) {
        if (state_high) state_[state_index] = sign_extend((uint64_t(data & 0xF) << 32) | state_low_, 36);
        else state_low_ = data;
    } else if (multiplier >= 0) memory_[multiplier][address] = data & 0x3FFFF;
    else table_[entry] = data & 0x3F;
    return kOk;
}

Status Lane::read(uint32_t offset, uint32_t& data) const
{
    data = 0;
    if (offset & 3 || offset > 0xFFFFFF) return kBadAddress;

    // The memories' read ports belong to the sequencer while the lane runs.
    bool memory = (offset >= reg::kState && offset < reg::kState + 8 * kMaxStates) ||
                  (offset >= reg::kCoefficient && offset < reg::kCoefficient + 4 * kMultipliers * kMemoryWords) ||
                  (offset >= reg::kTopology && offset < reg::kTopology + 4 * kTableEntries);
    if (memory && run_) return kLaneRunning;

    if (offset == reg::kControl) data = run_ ? 1 : 0;
    else if (offset == reg::kStatus)
        data = (run_ ? 1u : 0u) | (fault_ ? 2u : 0u) | (uint32_t(fault_cause_) << 8) | (uint32_t(last_window_) << 16);
    else if (offset == reg::kShape) data = shape_;
    else if (offset == reg::kBand) data = band_;
    else if (offset == reg::kSwitchInit) data = switch_init_;
    else if (offset == reg::kSwitchVector) data = vector_ | (uint32_t(set_) << 16);
    else if (offset == reg::kDeviceKind) data = device_kind_;
    else if (offset == reg::kGateMap) data = gate_map_;
    else if (offset >= reg::kHint && offset < reg::kHint + 4 * kSwitches) data = hint_[(offset - reg::kHint) / 4];
    else if (offset >= reg::kCounters && offset <= reg::kCounters + 4 * (kCounterCount - 1))
        data = counters_[(offset - reg::kCounters) / 4];
    else if (offset >= reg::kState && offset < reg::kState + 8 * kMaxStates) {
        int64_t v = state_[(offset - reg::kState) / 8];
        data = (offset - reg::kState) % 8 ? uint32_t(v >> 32) : uint32_t(v);
    } else if (offset >= reg::kOutput && offset < reg::kOutput + 8 * kOutputs) {
        int64_t v = output_[(offset - reg::kOutput) / 8];
        data = (offset - reg::kOutput) % 8 ? uint32_t(v >> 32) : uint32_t(v);
    } else if (offset >= reg::kCoefficient && offset < reg::kCoefficient + 4 * kMultipliers * kMemoryWords) {
        uint32_t word = (offset - reg::kCoefficient) / 4;
        data = memory_[word / kMemoryWords][word % kMemoryWords];
    } else if (offset >= reg::kTopology && offset < reg::kTopology + 4 * kTableEntries)
        data = table_[(offset - reg::kTopology) / 4];
    else return kBadAddress;
    return kOk;
}

void Lane::clear_counters()
{
    counters_.fill(0);
}

void Lane::count(Counter c, uint32_t amount)
{
    uint64_t sum = uint64_t(counters_[c]) + amount;
    counters_[c] = sum > 0xFFFFFFFFu ? 0xFFFFFFFFu : uint32_t(sum);
}

void Lane::latch_fault(FaultCause cause)
{
    if (!fault_) fault_cause_ = cause;
    fault_ = true;
}

// ----------------------------------------------------------------------------
// Coefficient image decode
// ----------------------------------------------------------------------------
void Lane::prepare()
{
    if (prepared_) return;
    decode_layouts();
    prepared_ = true;
}

void Lane::decode_layouts()
{
    problems_.clear();
    int b_count = batches();
    if (((shape_ >> 14) & 3) == 3) problems_.push_back("SHAPE batch code 3 is reserved");
    if (states() > kMaxStates) problems_.push_back("SHAPE n is larger than 13");
    if (sources() > kSources) problems_.push_back("SHAPE m is larger than 4");
    if (width() > 21 || width() != states() + 2 * sources()) problems_.push_back("SHAPE w is not n + 2m");

    for (int p = 0; p < kMultipliers; ++p) {
        coefficient_[p].resize(kMemoryWords);
        for (int a = 0; a < kMemoryWords; ++a) coefficient_[p][a] = int32_t(sign_extend(memory_[p][a], 18));
    }

    auto problem = [&](int set, int batch, int quad, const char* what) {
        char text[128];
        std::snprintf(text, sizeof text, "set %d batch %d quad %d: %s", set, batch, quad, what);
        problems_.push_back(text);
    };

    for (int c = 0; c < 32; ++c) {
        SetLayout layout;
        for (int b = 0; b < b_count; ++b) {
            int base = ((c * b_count + b) * 32 + 31) & (kMemoryWords - 1);
            for (int q = 0; q < kMultipliers / 4; ++q) {
                int role[4], index[4], shift[4];
                for (int k = 0; k < 4; ++k) {
                    uint32_t word = memory_[4 * q + k][base];
                    role[k] = (word >> 14) & 15;
                    index[k] = (word >> 10) & 15;
                    shift[k] = (word >> 5) & 31;
                }

                // monitor quad: position 0 with role KROW
                if (role[0] == kRoleKrow) {
                    MonitorQuad quad;
                    quad.index = index[0];
                    quad.batch = b;
                    quad.first = 4 * q;
                    for (int k = 0; k < 4; ++k) {
                        quad.role[k] = role[k];
                        quad.shift[k] = shift[k];
                    }
                    if (role[1] != kRoleChi || role[2] != kRoleClo || role[3] != kRoleCext ||
                        index[1] != index[0] || index[2] != index[0] || index[3] != index[0])
                        problem(c, b, q, "monitor quad is not KROW, CHI, CLO, CEXT of one monitor");
                    if (shift[2] != shift[1] || shift[3] != shift[1]) problem(c, b, q, "monitor rows differ in shift");
                    if (quad.index >= kSwitches) problem(c, b, q, "monitor index above 11");
                    else if ((layout.live >> quad.index) & 1) problem(c, b, q, "monitor appears twice");
                    else {
                        layout.live |= uint16_t(1u << quad.index);
                        layout.monitors.push_back(quad);
                        ++layout.monitor_quads[b];
                    }
                    continue;
                }

                // other rows by role and index, the lowest batch and position first
                for (int k = 0; k < 4; ++k) {
                    RowSlot slot{4 * q + k, b, shift[k]};
                    bool state_role = role[k] == kRoleState || role[k] == kRoleCurv;
                    bool output_role = role[k] == kRoleOut || role[k] == kRoleKout;
                    if (role[k] == kUnused) continue;
                    if (!state_role && !output_role) {
                        problem(c, b, q, role[k] > kRoleCurv ? "unknown role" : "monitor row outside a monitor quad");
                        continue;
                    }
                    if ((state_role && index[k] >= kMaxStates) || (output_role && index[k] >= kOutputs)) {
                        problem(c, b, q, "row index out of range");
                        continue;
                    }
                    RowSlot& target = role[k] == kRoleState ? layout.state[index[k]]
                                      : role[k] == kRoleCurv ? layout.curv[index[k]]
                                      : role[k] == kRoleOut  ? layout.out[index[k]]
                                                             : layout.kout[index[k]];
                    if (target.multiplier >= 0) problem(c, b, q, "row appears twice");
                    else target = slot;

                    // an extended STATE row takes its extension from the CURV memory beside it
                    bool extended = costs.extended_state && role[k] == kRoleState &&
                                    (memory_[4 * q + k][base] & kExtensionFlag);
                    if (extended && k % 2 == 0 && role[k + 1] == kRoleCurv) {
                        target.extension = 4 * q + k + 1;
                        layout.extended = true;
                    } else if (extended) {
                        problem(c, b, q, "extended STATE row without a CURV row beside it");
                    }
                    bool paired = k % 2 == 0 ? role[k + 1] == role[k] + 1 + (state_role ? 6 : 0) &&
                                                   index[k + 1] == index[k]
                                             : role[k - 1] == role[k] - 1 - (state_role ? 6 : 0) &&
                                                   index[k - 1] == index[k];
                    if (!paired) problem(c, b, q, "STATE and CURV or OUT and KOUT rows are not paired");
                }
            }
        }
        layouts_[c] = layout;
    }
}

std::vector<std::string> Lane::image_problems()
{
    prepare();
    return problems_;
}

bool Lane::lookup(uint16_t vector, int& set) const
{
    uint8_t entry = table_[vector & 0xFFF];
    if (!((entry >> 5) & 1)) return false;
    set = entry & 31;
    return true;
}

// ----------------------------------------------------------------------------
// Pass, consistency check and detection
// ----------------------------------------------------------------------------
Segment Lane::pass(int set, uint16_t vector, const std::array<int64_t, kMaxStates>& x, int time,
                   const int64_t start[kSources], const int64_t change[kSources]) const
{
    Segment segment;
    segment.time = time;
    segment.vector = vector;
    segment.set = set;
    segment.start = x;

    int n = std::min(states(), kMaxStates);
    int m = std::min(sources(), kSources);
    int w = std::min(width(), 31);
    int b_count = batches();
    int64_t v[32] = {};
    int64_t rounded[32] = {}, floor[32] = {}, low[32] = {};
    for (int i = 0; i < n; ++i) v[i] = x[i];
    for (int j = 0; j < m; ++j) {
        v[n + j] = sat36(start[j] + round16(__int128(change[j]) * time));
        v[n + m + j] = sat36(__int128(change[j]) << kSourceChangeShift);
    }
    for (int j = 0; j < w; ++j) {
        rounded[j] = operand_rounded(v[j]);
        floor[j] = v[j] >> 18;
        low[j] = (v[j] >> 1) & ((1 << 17) - 1);
    }

    const SetLayout& layout = layouts_[set];
    auto row = [&](int multiplier, int batch) {
        return &coefficient_[multiplier][((set * b_count + batch) * 32) & (kMemoryWords - 1)];
    };
    auto sum = [&](const int32_t* c, const int64_t* operand) {
        __int128 acc = 0;
        for (int j = 0; j < w; ++j) acc += int64_t(c[j]) * operand[j];
        return acc;
    };
    auto shifted = [&](const RowSlot& slot) -> int64_t {
        if (slot.multiplier < 0) return 0;
        if (slot.extension >= 0)
            return row_fresh(row(slot.multiplier, slot.batch), row(slot.multiplier, slot.batch) + kExtensionColumn,
                             row(slot.extension, slot.batch) + kExtensionColumn, v, w, slot.shift);
        return row_rounded(row(slot.multiplier, slot.batch), rounded, w, slot.shift);
    };

    for (int i = 0; i < n; ++i) {
        segment.dx[i] = shifted(layout.state[i]);
        segment.ec[i] = shifted(layout.curv[i]);
    }
    for (int o = 0; o < kOutputs; ++o) {
        segment.out0[o] = shifted(layout.out[o]);
        segment.dout[o] = shifted(layout.kout[o]);
    }

    // The operand form of a monitor-quad row follows its role.
    for (const MonitorQuad& quad : layout.monitors) {
        __int128 acc[4];
        for (int k = 0; k < 4; ++k) {
            const int64_t* operand = quad.role[k] == kRoleChi || quad.role[k] == kRoleCext ? floor
                                     : quad.role[k] == kRoleClo                          ? low
                                                                                          : rounded;
            acc[k] = sum(row(quad.first + k, quad.batch), operand);
        }
        int shift0 = quad.shift[0];
        segment.dy[quad.index] = shift0 <= 8 ? sat36(acc[0] * (int64_t(1) << (8 - shift0)))
                                             : sat36((acc[0] + (int64_t(1) << (shift0 - 9))) >> (shift0 - 8));
        __int128 z = acc[1] * (1 << 17) + acc[2] + acc[3] * (1 << 8);
        segment.y0[quad.index] = sat36((z + (__int128(1) << (8 + quad.shift[1]))) >> (9 + quad.shift[1]));
    }
    return segment;
}

uint16_t Lane::inconsistent(const Segment& segment) const
{
    uint16_t mask = 0;
    uint16_t live = layouts_[segment.set].live;
    for (int k = 0; k < kSwitches; ++k) {
        if (!((live >> k) & 1)) continue;
        int64_t y0 = segment.y0[k];
        int64_t dy = segment.dy[k];
        bool on = (segment.vector >> k) & 1;
        bool forbidden = on ? y0 < 0 : y0 > 0;
        if (!forbidden) continue;
        int64_t magnitude = y0 < 0 ? -y0 : y0;
        bool slope_forbidden = on ? dy < 0 : dy > 0;
        if (magnitude > int64_t(band_) || slope_forbidden) mask |= uint16_t(1u << k);
    }
    return mask;
}

uint16_t Lane::crossing(const Segment& segment) const
{
    uint16_t mask = 0;
    uint16_t live = layouts_[segment.set].live;
    for (int k = 0; k < kSwitches; ++k) {
        if (!((live >> k) & 1)) continue;
        int64_t y0 = segment.y0[k];
        int64_t y1 = y0 + segment.dy[k];
        bool on = (segment.vector >> k) & 1;
        if (on ? (y0 >= 0 && y1 < 0) : (y0 <= 0 && y1 > 0)) mask |= uint16_t(1u << k);
    }
    return mask;
}

Lane::Candidate Lane::detect(const Segment& segment, const EdgeRecord* record) const
{
    Candidate best;
    if (record) {
        best.found = true;
        best.record = true;
        best.tau = std::max(0, gate_time(record->sample) - segment.time);
    }
    uint16_t crosses = crossing(segment);
    for (int k = 0; k < kSwitches; ++k) {
        if (!((crosses >> k) & 1)) continue;
        int tau = fraction(segment.y0[k], segment.dy[k]);
        if (segment.time + tau >= kStepTime) continue;
        if (!best.found || tau < best.tau) {
            best.found = true;
            best.record = false;
            best.diode = k;
            best.tau = tau;
        }
    }
    return best;
}

uint16_t Lane::apply_gates(uint16_t vector, uint8_t gates) const
{
    uint16_t next = vector;
    for (int g = 0; g < kGates; ++g) {
        int transistor = (gate_map_ >> (4 * g)) & 15;
        if (transistor >= kSwitches) continue;
        if ((gates >> g) & 1) next |= uint16_t(1u << transistor);
        else next &= uint16_t(~(1u << transistor));
    }

    // Turn-off masks go first, so a leg that swaps gates in one sample ends with the turn-on result.
    uint16_t turned_off = vector & ~next;
    uint16_t turned_on = next & ~vector;
    for (int t = 0; t < kSwitches; ++t) {
        if (!((turned_off >> t) & 1)) continue;
        uint32_t hint = hint_[t];
        bool present = (hint >> 28) & 1;
        int own = (hint >> 24) & 15;
        if (!present || own >= kSwitches || !((vector >> own) & 1)) next |= uint16_t(hint & 0xFFF);
    }
    for (int t = 0; t < kSwitches; ++t)
        if ((turned_on >> t) & 1) next &= uint16_t(~((hint_[t] >> 12) & 0xFFF));
    return next & 0xFFF;
}

uint16_t Lane::apply_crossing(uint16_t vector, int diode) const
{
    uint16_t next = vector ^ uint16_t(1u << diode);
    uint32_t hint = hint_[diode];
    if ((next >> diode) & 1) next |= uint16_t(hint & 0xFFF);
    else next &= uint16_t(~((hint >> 12) & 0xFFF));
    return next & 0xFFF;
}

// ----------------------------------------------------------------------------
// Record FIFO
// ----------------------------------------------------------------------------
std::optional<StepResult> Lane::push(uint32_t word, const int64_t start[kSources], const int64_t change[kSources],
                                     int start_offset)
{
    if (!run_) return std::nullopt;
    if (!is_token(word)) {
        if (records_.size() < size_t(kRecordsPerWindow)) records_.push_back(decode_record(word));
        else count(kOverflow);
        return std::nullopt;
    }
    uint16_t window = word & 0xFFFF;
    if (!run_started_) {
        run_started_ = true;
        run_window_ = window;
    }
    StepResult result = step(window, start, change, start_offset);
    records_.clear();
    ++step_index_;
    return result;
}

std::optional<StepResult> Lane::push(uint32_t word, const SourceGenerator& sources, int start_offset)
{
    int64_t start[kSources], change[kSources];
    sources.sample(step_index_, start, change);
    return push(word, start, change, start_offset);
}

// ----------------------------------------------------------------------------
// Step
// ----------------------------------------------------------------------------
StepResult Lane::step(uint16_t window, const int64_t start[kSources], const int64_t change[kSources],
                      int start_offset)
{
    prepare();
    StepResult result;
    result.window = window;
    result.start_offset = start_offset;

    int n = std::min(states(), kMaxStates);
    int m = std::min(sources(), kSources);
    int w = width();
    int b_count = batches();
    // A late start takes its cycles off the budget, so the publish keeps its solve phase.
    int budget = cycle_budget() - start_offset;
    int limit = retry_limit();
    int finish_tail = costs.finish_after(b_count, w, n);
    int event_delay = costs.event_after(b_count, w, n, m);
    int guard_term = costs.guard(b_count, w, n, monitor_quads());
    bool extended = false;
    for (int c = 0; c < set_count(); ++c) extended = extended || layouts_[c].extended;
    int reload = w + costs.reload;
    bool speculate = costs.speculate && b_count == 1;
    if (speculate) {
        event_delay = costs.speculative_event_delay(n, m);
        guard_term = costs.speculative_guard(w, n, monitor_quads());
    }

    // Extended state rows take w more columns after the pass into shadow accumulators, and one adder
    // then combines the three sums of each state into its slope, a state a cycle. The interpolator waits
    // for the slopes when they come after DECIDE.
    int extension = extended ? w + n : 0;
    guard_term += speculate ? extension
                            : std::max(0, extension + costs.sum_offset - monitor_quads() - costs.pass_fixed);
    int earliest_decide = 0;

    int time = 0;
    int retry_count = 0;
    size_t next_record = 0;
    Cut cut = kCutNone;
    std::array<int64_t, kMaxStates> x = state_;
    const std::array<int64_t, kMaxStates> step_start = state_;
    char kind = boundary_pending_ ? 'B' : 'D';
    boundary_pending_ = false;
    result.invalid = boundary_invalid_;
    boundary_invalid_ = false;

    // table entry of the current vector, read before cycle 1
    uint16_t vector = vector_;
    int set = 0;
    if (!lookup(vector, set)) {
        count(kInvalidVector);
        result.invalid = true;
        latch_fault(kFaultInvalid);
        vector = consistent_vector_;
        set = consistent_set_;
    }

    Segment accepted;
    bool have_accepted = false;
    bool first = true;
    bool after_inconsistent = false;
    int issue = 1;
    int publish = 0;
    int guard = 0;

    while (true) {
        // budget check before every pass after the first
        if (!first && (issue + guard_term > budget || ++guard > 4096)) {
            cut = kCutByCycles;
            publish = issue + n + costs.cut_before_pass;
            if (after_inconsistent) publish += reload;
            break;
        }
        first = false;

        Segment segment = pass(set, vector, x, time, start, change);
        uint16_t flips = inconsistent(segment);
        uint16_t crosses = crossing(segment);

        // batches, each dividing its crossing monitors while the pass is still consistent
        int decide = issue;
        bool consistent_so_far = true;
        const SetLayout& layout = layouts_[set];
        for (int b = 0; b < b_count; ++b) {
            int divided = 0;
            for (const MonitorQuad& quad : layout.monitors) {
                if (quad.batch != b) continue;
                if ((flips >> quad.index) & 1) consistent_so_far = false;
                if ((crosses >> quad.index) & 1) ++divided;
            }
            decide += costs.batch(w, layout.monitor_quads[b], consistent_so_far ? divided : 0);
        }

        // A kept speculative pass decides after the pass it was issued from.
        int plain_decide = issue + costs.batch(w, layout.monitor_quads[0], 0);
        int sums_final = issue + w + costs.sum_offset;
        int extra = layout.extended ? w + n : 0;
        int columns_done = issue + w + (layout.extended ? w : 0) + 1;
        int ready = std::max(decide, issue + w + extra + costs.sum_offset);
        if (speculate) {
            decide = std::max(decide, earliest_decide);
            plain_decide = std::max(plain_decide, earliest_decide);
            earliest_decide = 0;
        }

        // consistency check
        if (flips) {
            ++retry_count;
            ++result.retries;
            count(kRetries);
            if (retry_count > limit) {
                cut = kCutByRetry;
                latch_fault(kFaultRetry);
                publish = decide + w + n + costs.cut_retry;
                break;
            }
            uint16_t flipped = vector ^ flips;
            int flipped_set = 0;
            if (lookup(flipped, flipped_set)) {
                vector = flipped;
                set = flipped_set;
            } else {
                count(kInvalidVector);
                result.invalid = true;
                latch_fault(kFaultInvalid);
                vector = consistent_vector_;
                set = consistent_set_;
            }
            issue = std::max(decide + costs.retry_issue, columns_done);
            after_inconsistent = true;
            continue;
        }
        after_inconsistent = false;

        // accepted segment
        uint16_t changed = vector ^ consistent_vector_;
        for (int k = 0; k < kSwitches; ++k)
            if ((changed >> k) & 1) result.changes.push_back({window, time, k, (vector >> k) & 1, kind});
        consistent_vector_ = vector;
        consistent_set_ = set;
        accepted = segment;
        have_accepted = true;

        // detection
        const EdgeRecord* record = next_record < records_.size() ? &records_[next_record] : nullptr;
        Candidate candidate = detect(segment, record);
        int speculative_pass = 0;
        if (speculate) {
            // The divider runs only when a diode can win, and sign tests on the interpolator clear the
            // crossings that fall after the known time (the gate edge, or the step end).
            int crossings = 0;
            for (int k = 0; k < kSwitches; ++k) crossings += (crosses >> k) & 1;
            bool gate_known = record && result.events < 3;
            if (result.events == 3) decide = plain_decide;
            else if (!candidate.found || candidate.record)
                decide = costs.sign_decide(sums_final, gate_known ? n + m : n + kOutputs, plain_decide, crossings);
            if (gate_known && candidate.record) {
                int start = issue + extra + costs.speculative_issue(w, m);
                if (start + guard_term <= budget) speculative_pass = start;
            }
        }
        if (!candidate.found || result.events == 3) {
            publish = speculate ? costs.speculative_publish(issue + extra, decide, w, n) : ready + finish_tail;
            if (candidate.found) cut = kCutByFourth;
            break;
        }

        // An event whose pass the budget check would cut is not taken. The step is finished from this segment
        // at once, which saves the event delay and the cut, and a shoot-through record is still reported.
        if (!speculate && decide + event_delay + guard_term > budget) {
            if (candidate.record && record->shoot_through) {
                count(kShootThrough);
                result.shoot_through = true;
                latch_fault(kFaultShootThrough);
            }
            publish = decide + finish_tail;
            cut = kCutByCycles;
            break;
        }

        // rollback
        for (int i = 0; i < n; ++i) x[i] = sat36(x[i] + parabola(segment.dx[i], segment.ec[i], candidate.tau));
        time += candidate.tau;
        issue = (speculate ? decide : ready) + event_delay;
        if (speculative_pass && speculative_pass < issue) {
            issue = speculative_pass;
            earliest_decide = decide + 1;
        }
        retry_count = 0;

        // switch update and lookup
        uint16_t next;
        bool shorted = false;
        if (candidate.record) {
            next = apply_gates(vector, record->gates);
            shorted = record->shoot_through;
            ++next_record;
            kind = 'G';
        } else {
            next = apply_crossing(vector, candidate.diode);
            kind = 'D';
        }
        int next_set = 0;
        if (shorted) {
            count(kShootThrough);
            result.shoot_through = true;
            latch_fault(kFaultShootThrough);
            continue;
        }
        if (!lookup(next, next_set)) {
            count(kInvalidVector);
            result.invalid = true;
            latch_fault(kFaultInvalid);
            continue;
        }
        ++result.events;
        count(kEvents);
        count(candidate.record ? kGateEvents : kDiodeEvents);
        vector = next;
        set = next_set;
    }

    // finish from the last accepted segment, or from the step start in the fallback set
    Segment from = have_accepted ? accepted : pass(consistent_set_, consistent_vector_, step_start, 0, start, change);
    int rest = kStepTime - from.time;
    for (int i = 0; i < n; ++i) x[i] = sat36(from.start[i] + parabola(from.dx[i], from.ec[i], rest));
    for (int o = 0; o < kOutputs; ++o) output_[o] = sat36(from.out0[o] + round16(__int128(from.dout[o]) * rest));
    for (int i = 0; i < n; ++i) state_[i] = x[i];

    // cut: apply the window's last kept record to the last accepted vector at the boundary
    vector = consistent_vector_;
    set = consistent_set_;
    if (cut != kCutNone) {
        count(cut == kCutByFourth ? kCutFourth : cut == kCutByRetry ? kCutRetry : kCutCycles);
        if (!records_.empty() && !records_.back().shoot_through) {
            uint16_t boundary = apply_gates(vector, records_.back().gates);
            int boundary_set = 0;
            if (!lookup(boundary, boundary_set)) {
                count(kInvalidVector);
                boundary_invalid_ = true;
                latch_fault(kFaultInvalid);
            } else {
                boundary_pending_ = boundary != vector;
                vector = boundary;
                set = boundary_set;
            }
        }
    }
    vector_ = vector;
    set_ = set;
    last_window_ = window;

    count(kSteps);
    counters_[kCyclesLast] = uint32_t(publish);
    if (uint32_t(publish) > counters_[kCyclesMax]) counters_[kCyclesMax] = uint32_t(publish);

    result.cut = cut;
    result.cycles = publish;
    result.vector = vector_;
    result.set = set_;
    result.output = output_;
    result.state = state_;
    return result;
}

// ----------------------------------------------------------------------------
// Events-per-step budget
// ----------------------------------------------------------------------------
int batches_for(int states, int live_monitors, int outputs)
{
    int quads = (states + 1) / 2 + (outputs + 1) / 2 + live_monitors;
    if (quads <= 6) return 1;
    if (quads <= 12) return 2;
    if (quads <= 24) return 4;
    return 0;
}

int scripted_cycles(const CycleCosts& costs, int states, int sources, int monitor_quads, int guard_quads,
                    int budget, const std::string& script, int* events)
{
    int n = states, m = sources, w = states + 2 * sources;
    bool speculate = costs.speculate;
    int event_delay = speculate ? costs.speculative_event_delay(n, m) : costs.event_after(1, w, n, m);
    int guard_term = speculate ? costs.speculative_guard(w, n, guard_quads) : costs.guard(1, w, n, guard_quads);
    int issue = 1, earliest_decide = 0, accepted = 0;
    if (events) *events = 0;
    for (size_t k = 0; k < script.size(); ++k) {
        if (k > 0 && issue + guard_term > budget) return -1;
        char outcome = script[k];
        int plain = std::max(issue + costs.batch(w, monitor_quads, 0), earliest_decide);
        earliest_decide = 0;
        if (outcome == 'R') {
            issue = plain + costs.retry_issue;
        } else if (outcome == 'D') {
            issue = std::max(issue + costs.batch(w, monitor_quads, 1), plain) + event_delay;
            if (events) *events = ++accepted;
        } else if (outcome == 'G') {
            int next = plain + event_delay;
            int start = issue + costs.speculative_issue(w, m);
            if (speculate && start + guard_term <= budget && start < next) {
                next = start;
                earliest_decide = plain + 1;
            }
            issue = next;
            if (events) *events = ++accepted;
        } else if (outcome == 'F') {
            return speculate ? costs.speculative_publish(issue, plain, w, n) : plain + costs.finish_after(1, w, n);
        } else {
            return -1;
        }
    }
    return -1;
}

EventBudget event_budget(const CycleCosts& costs, int states, int sources, int live_monitors, int budget,
                         int outputs, int monitor_quads)
{
    EventBudget result{};
    int n = states, w = states + 2 * sources;
    int b_count = batches_for(states, live_monitors, outputs);
    int finish_tail = costs.finish_after(b_count, w, n);
    int event_delay = costs.event_after(b_count, w, n, sources);

    // monitor quads follow the state and output quads, six quads to a batch
    int pass = 0;
    int largest = 0;
    int quad = (n + 1) / 2 + (outputs + 1) / 2;
    for (int b = 0; b < b_count; ++b) {
        int monitors = std::max(0, std::min(6 * b + 6, quad + live_monitors) - std::max(6 * b, quad));
        pass += costs.batch(w, monitors, 0);
        largest = std::max(largest, monitors);
    }
    if (monitor_quads < 0) monitor_quads = largest;
    result.batches = b_count;

    // speculation follows the step rules through a scripted step
    if (costs.speculate && b_count == 1) {
        auto cycles = [&](const std::string& script) {
            return scripted_cycles(costs, n, sources, largest, monitor_quads, 1 << 20, script);
        };
        auto fitting = [&](const std::string& unit) {
            int count = 0;
            std::string script = unit;
            while (count < 64 && scripted_cycles(costs, n, sources, largest, monitor_quads, budget, script + "F") > 0) {
                ++count;
                script += unit;
            }
            return count;
        };
        result.pass = pass;
        result.no_event = cycles("F");
        result.gate_event = cycles("GF") - result.no_event;
        result.diode_event = cycles("DF") - result.no_event;
        result.retry = cycles("RF") - result.no_event;
        result.gate_events = fitting("G");
        result.diode_events_with_retry = fitting("DR");
        return result;
    }
    result.pass = pass;
    result.no_event = 1 + pass + finish_tail;
    result.gate_event = event_delay + pass;
    result.diode_event = costs.divide + event_delay + pass;
    result.retry = costs.retry_issue + pass;

    auto fits = [&](int issue) { return issue + costs.guard(b_count, w, n, monitor_quads) <= budget; };
    int decide = 1 + pass;
    while (result.gate_events < 64 && fits(decide + event_delay)) {
        decide += event_delay + pass;
        ++result.gate_events;
    }
    decide = 1 + pass + costs.divide;
    while (result.diode_events_with_retry < 64 && fits(decide + event_delay)) {
        int retry_issue = decide + event_delay + pass + costs.retry_issue;
        if (!fits(retry_issue)) break;
        decide = retry_issue + pass + costs.divide;
        ++result.diode_events_with_retry;
    }
    return result;
}

}  // namespace grassbird
