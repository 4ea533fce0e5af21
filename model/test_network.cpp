// ============================================================================
// test_network.cpp  Hand-built lane images for tests
// ============================================================================

#include <cmath>
#include <cstdio>
#include <stdexcept>

#include "test_network.h"

namespace grassbird {

int64_t fixed36(double fraction)
{
    return sat36(__int128(std::llround(std::ldexp(fraction, 35))));
}

uint32_t make_hint(uint16_t turn_off, uint16_t turn_on, int own_diode)
{
    uint32_t hint = (turn_off & 0xFFFu) | (uint32_t(turn_on & 0xFFF) << 12);
    if (own_diode >= 0) hint |= (uint32_t(own_diode) << 24) | (1u << 28);
    return hint;
}

// ----------------------------------------------------------------------------
// Coefficient encoding
// ----------------------------------------------------------------------------
int row_shift(const std::vector<double>& row, bool fresh)
{
    const int64_t limit = (1 << 17) - 1;
    for (int shift = 31; shift > 0; --shift) {
        bool fits = true;
        for (double a : row) {
            int64_t c = fresh ? int64_t(std::floor((std::llround(std::ldexp(a, 19 + shift)) + 256) / 512.0))
                              : std::llround(std::ldexp(a, 10 + shift));
            if (c > limit || c < -limit) fits = false;
        }
        if (fits) return shift;
    }
    return 0;
}

std::vector<int32_t> row_coefficients(const std::vector<double>& row, int shift)
{
    std::vector<int32_t> c;
    for (double a : row) c.push_back(int32_t(std::llround(std::ldexp(a, 10 + shift))));
    return c;
}

void fresh_coefficients(const std::vector<double>& row, int shift, std::vector<int32_t>& main,
                        std::vector<int32_t>& extension)
{
    main.clear();
    extension.clear();
    for (double a : row) {
        int64_t r = std::llround(std::ldexp(a, 19 + shift));
        int64_t c = int64_t(std::floor((r + 256) / 512.0));
        main.push_back(int32_t(c));
        extension.push_back(int32_t(r - 512 * c));
    }
}

// ----------------------------------------------------------------------------
// Image in load order
// ----------------------------------------------------------------------------
std::vector<ImageWrite> TestNetwork::image() const
{
    int w = width();
    int code = batches == 1 ? 0 : batches == 2 ? 1 : 2;
    std::vector<std::array<uint32_t, kMemoryWords>> memory(kMultipliers);
    for (auto& words : memory) words.fill(0);

    // largest monitor-quad count of any batch of any set, for the SHAPE field MONITOR_QUADS
    std::map<int, int> quads_in_block;
    int monitor_quads = 0;

    auto put_row = [&](int set, int slot, int role, int index, const std::vector<int32_t>& c, int shift) {
        int batch = slot / kMultipliers;
        int p = slot % kMultipliers;
        if (batch >= batches) throw std::runtime_error("test network rows do not fit the batches");
        if (role == kRoleKrow) monitor_quads = std::max(monitor_quads, ++quads_in_block[set * batches + batch]);
        int base = (set * batches + batch) * 32;
        for (int j = 0; j < w && j < int(c.size()); ++j) memory[p][base + j] = uint32_t(c[j]) & 0x3FFFF;
        memory[p][base + 31] = descriptor(role, index, shift);
    };
    // The du operand is broadcast times 2^8, so its coefficients are scaled by 2^-8.
    auto padded = [&](const std::vector<double>& row) {
        std::vector<double> full(row);
        full.resize(w, 0.0);
        for (int j = states + sources; j < w; ++j) full[j] = std::ldexp(full[j], -kSourceChangeShift);
        return full;
    };

    for (size_t set = 0; set < sets.size(); ++set) {
        const TestSet& s = sets[set];
        int slot = 0;

        // state quads, STATE and CURV of two states each
        for (int i = 0; i < states; ++i) {
            std::vector<double> row = padded(s.state[i]);
            int shift = row_shift(row, false);
            put_row(int(set), slot++, kRoleState, i, row_coefficients(row, shift), shift);
            row = padded(s.curvature[i]);
            shift = row_shift(row, false);
            put_row(int(set), slot++, kRoleCurv, i, row_coefficients(row, shift), shift);
        }
        slot = (slot + 3) / 4 * 4;

        // output quads
        for (int o = 0; o < kOutputs; ++o) {
            std::vector<double> out = padded(s.output[o]);
            std::vector<double> change = padded(s.output_change[o]);
            int shift = row_shift(out, false);
            put_row(int(set), slot++, kRoleOut, o, row_coefficients(out, shift), shift);
            shift = row_shift(change, false);
            put_row(int(set), slot++, kRoleKout, o, row_coefficients(change, shift), shift);
        }

        // monitor quads
        for (int k = 0; k < kSwitches; ++k) {
            if (s.monitor[k].empty()) continue;
            std::vector<double> change = padded(s.monitor_change[k]);
            int shift = row_shift(change, false);
            put_row(int(set), slot++, kRoleKrow, k, row_coefficients(change, shift), shift);
            std::vector<double> fresh = padded(s.monitor[k]);
            shift = row_shift(fresh, true);
            std::vector<int32_t> main, extension;
            fresh_coefficients(fresh, shift, main, extension);
            put_row(int(set), slot++, kRoleChi, k, main, shift);
            put_row(int(set), slot++, kRoleClo, k, main, shift);
            put_row(int(set), slot++, kRoleCext, k, extension, shift);
        }
    }

    std::vector<ImageWrite> writes;
    auto lane_write = [&](uint32_t offset, uint32_t data) { writes.push_back({true, offset, data, int(writes.size()) + 1}); };
    auto source_write = [&](uint32_t offset, uint32_t data) { writes.push_back({false, offset, data, int(writes.size()) + 1}); };

    lane_write(reg::kShape, uint32_t(states) | (uint32_t(sources) << 4) | (uint32_t(w) << 8) | (uint32_t(code) << 14) |
                                (uint32_t(retry_limit) << 16) | (uint32_t(monitor_quads & 7) << 20) |
                                (uint32_t(cycle_budget) << 24));
    lane_write(reg::kBand, band);
    uint32_t kinds = 0;
    for (int k = 0; k < kSwitches; ++k) kinds |= uint32_t(kind[k] & 3) << (2 * k);
    lane_write(reg::kDeviceKind, kinds);
    uint32_t map = 0;
    for (int g = 0; g < kGates; ++g) map |= uint32_t(gate[g] < 0 ? 15 : gate[g]) << (4 * g);
    lane_write(reg::kGateMap, map);
    for (int t = 0; t < kSwitches; ++t) lane_write(reg::kHint + 4 * t, hint[t]);
    lane_write(reg::kSwitchInit, switch_init);
    for (int i = 0; i < states; ++i) {
        int64_t value = fixed36(state[i]);
        lane_write(reg::kState + 8 * i, uint32_t(value));
        lane_write(reg::kState + 8 * i + 4, uint32_t(value >> 32) & 0xF);
    }
    for (int j = 0; j < kSources; ++j) {
        const SourceRegisters& r = source[j];
        uint32_t base = 0x20 * j;
        source_write(base + 0x00, r.mode);
        source_write(base + 0x04, uint32_t(r.offset));
        source_write(base + 0x08, uint32_t(r.offset >> 32) & 0xF);
        source_write(base + 0x0C, uint32_t(r.amplitude));
        source_write(base + 0x10, uint32_t(r.amplitude >> 32) & 0xF);
        source_write(base + 0x14, r.phase);
        source_write(base + 0x18, r.frequency);
    }
    for (int entry = 0; entry < kTableEntries; ++entry) {
        auto found = table.find(uint16_t(entry));
        lane_write(reg::kTopology + 4 * entry, found == table.end() ? 0 : 0x20u | uint32_t(found->second));
    }
    int words = int(sets.size()) * batches * 32;
    for (int p = 0; p < kMultipliers; ++p)
        for (int a = 0; a < words; ++a) lane_write(reg::kCoefficient + 4 * (p * kMemoryWords + a), memory[p][a]);
    return writes;
}

void write_image_file(const std::string& path, const std::vector<ImageWrite>& image)
{
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) throw std::runtime_error(path + ": cannot write");
    std::fprintf(file, "# Test image, written by the model's test network builder\n");
    for (const ImageWrite& write : image)
        std::fprintf(file, "%s %06x %08x\n", write.lane ? "lane" : "source", write.offset, write.data);
    std::fclose(file);
}

}  // namespace grassbird

namespace grassbird {

// ----------------------------------------------------------------------------
// Ramp network
// ----------------------------------------------------------------------------
TestNetwork ramp_network(const RampOptions& options)
{
    TestNetwork net;
    net.states = 1;
    net.sources = 2;
    net.retry_limit = options.retry_limit;
    net.cycle_budget = options.cycle_budget;
    net.band = options.band;
    net.kind = {kDiode, kDiode, kDiode, kTransistor, kTransistor};
    net.gate[0] = 3;
    net.gate[1] = 4;
    net.state[0] = -0.3;
    net.source[0].mode = 1;
    net.source[0].offset = fixed36(0.8);
    net.source[1].mode = 1;
    net.source[1].offset = fixed36(0.5);

    // columns x0, u0, u1, du0, du1
    const double threshold[3] = {-0.2, 0.0, 0.3};
    for (int c = 0; c < 8; ++c) {
        TestSet set;
        set.state[0] = {0, 1, 0, 0.5, 0};
        for (int k = 0; k < 3; ++k) {
            bool on = (c >> k) & 1;
            if (on) {
                set.monitor[k] = {0, 0, 0.8, 0, 0};
                set.monitor_change[k] = {0, 0, 0, 0, 0};
            } else {
                set.monitor[k] = {1, 0, -2 * threshold[k], 0, 0};
                set.monitor_change[k] = {0, 1, 0, 0.5, 0};
            }
        }
        if (options.retry_on_first && (c & 1) && !(c & 4)) {
            set.monitor[2] = {0, 0, 0.2, 0, 0};
            set.monitor_change[2] = {0, 0, 0, 0, 0};
        }
        if (options.oscillate && (c & 1) && (c & 4)) {
            set.monitor[2] = {0, 0, -0.2, 0, 0};
            set.monitor_change[2] = {0, 0, 0, 0, 0};
        }
        set.output[0] = {1, 0, 0, 0, 0};
        set.output_change[0] = {0, 1, 0, 0.5, 0};
        set.output[1] = {0, 0, 1, 0, 0};
        set.output[2] = {0, 0, 2.0 * c / 8, 0, 0};
        set.output[3] = {1, 0, -0.5, 0, 0};
        set.output_change[3] = {0, 1, 0, 0.5, 0};
        net.sets.push_back(set);
    }
    for (int vector = 0; vector < 32; ++vector)
        if ((vector & 0x18) != 0x18) net.table[uint16_t(vector)] = vector & 7;
    return net;
}

}  // namespace grassbird

namespace grassbird {

// ----------------------------------------------------------------------------
// Swing network
// ----------------------------------------------------------------------------
TestNetwork swing_network(int period_windows)
{
    TestNetwork net;
    net.states = 1;
    net.sources = 2;
    net.retry_limit = 3;
    net.cycle_budget = 255;
    net.band = 1 << 17;
    net.kind = {kDiode, kDiode, kDiode, kTransistor, kTransistor};
    net.gate[0] = 3;
    net.gate[1] = 4;
    net.state[0] = -0.5;
    net.source[0].mode = 2;
    net.source[0].amplitude = fixed36(M_PI / period_windows);
    net.source[0].frequency = uint32_t(4294967296.0 / period_windows);
    net.source[1].mode = 1;
    net.source[1].offset = fixed36(0.5);

    // columns x0, u0, u1, du0, du1
    const double threshold[3] = {-0.3, 0.05, 0.35};
    for (int c = 0; c < 8; ++c) {
        TestSet set;
        set.state[0] = {0, 1, 0, 0.5, 0};
        for (int k = 0; k < 3; ++k) {
            set.monitor[k] = {1, 0, -2 * threshold[k], 0, 0};
            set.monitor_change[k] = {0, 1, 0, 0.5, 0};
        }
        set.output[0] = {1, 0, 0, 0, 0};
        set.output_change[0] = {0, 1, 0, 0.5, 0};
        set.output[1] = {0, 1, 0, 0, 0};
        set.output_change[1] = {0, 0, 0, 1, 0};
        set.output[2] = {0, 0, 2.0 * c / 8, 0, 0};
        set.output[3] = {-0.5, 0, 0.25, 0, 0};
        set.output_change[3] = {0, -0.5, 0, -0.25, 0};
        net.sets.push_back(set);
    }
    for (int vector = 0; vector < 32; ++vector)
        if ((vector & 0x18) != 0x18) net.table[uint16_t(vector)] = vector & 7;
    net.switch_init = 0;
    return net;
}

void write_swing_case(const std::string& directory, int windows, int period_windows)
{
    write_image_file(directory + "/image.txt", swing_network(period_windows).image());

    FILE* meta = std::fopen((directory + "/meta.json").c_str(), "w");
    if (!meta) throw std::runtime_error(directory + "/meta.json: cannot write");
    std::fprintf(meta, "{\"name\": \"swing\", \"legs\": [[0, 1]], \"generator\": \"model test network builder\"}\n");
    std::fclose(meta);

    // 7.3 us PWM with 200 ns dead time and a duty that drifts, so edges land on every sample index
    FILE* gates = std::fopen((directory + "/gates.txt").c_str(), "w");
    if (!gates) throw std::runtime_error(directory + "/gates.txt: cannot write");
    std::fprintf(gates, "0 00\n");
    const int64_t period = 7300000, dead = 200000;
    int64_t end = int64_t(windows) * 1000000;
    for (int64_t begin = 1000; begin < end; begin += period) {
        int64_t on = period / 4 + (begin / period * 7919) % (period / 2);
        std::fprintf(gates, "%lld 01\n", (long long)begin);
        std::fprintf(gates, "%lld 00\n", (long long)(begin + on));
        std::fprintf(gates, "%lld 02\n", (long long)(begin + on + dead));
        std::fprintf(gates, "%lld 00\n", (long long)(begin + period - dead));
    }
    std::fclose(gates);
}

}  // namespace grassbird
