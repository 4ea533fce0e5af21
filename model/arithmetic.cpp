// ============================================================================
// arithmetic.cpp  Row arithmetic, sources, records and DAC words
// ============================================================================

#include <algorithm>
#include <cmath>

#include "grassbird_model.h"

namespace grassbird {

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
int64_t sat36(__int128 value)
{
    if (value > kMax36) return kMax36;
    if (value < kMin36) return kMin36;
    return int64_t(value);
}

int64_t round16(__int128 product)
{
    return int64_t((product + (1 << 15)) >> 16);
}

int64_t sign_extend(uint64_t value, int bits)
{
    uint64_t mask = (uint64_t(1) << bits) - 1;
    value &= mask;
    if (value >> (bits - 1)) return int64_t(value | ~mask);
    return int64_t(value);
}

// ----------------------------------------------------------------------------
// Row arithmetic
// ----------------------------------------------------------------------------
int64_t operand_rounded(int64_t v)
{
    int64_t hi = (v + (1 << 17)) >> 18;
    return std::clamp<int64_t>(hi, -(1 << 17), (1 << 17) - 1);
}

int64_t row_rounded(const int32_t* coefficient, const int64_t* operand_hi, int width, int shift)
{
    __int128 acc = 0;
    for (int j = 0; j < width; ++j) acc += int64_t(coefficient[j]) * operand_hi[j];
    if (shift <= 8) return sat36(acc * (int64_t(1) << (8 - shift)));
    return sat36((acc + (int64_t(1) << (shift - 9))) >> (shift - 8));
}

int64_t row_fresh(const int32_t* coefficient_hi, const int32_t* coefficient_lo,
                  const int32_t* extension, const int64_t* v, int width, int shift)
{
    __int128 acc_hi = 0, acc_lo = 0, acc_ext = 0;
    for (int j = 0; j < width; ++j) {
        int64_t hf = v[j] >> 18;
        int64_t lf = (v[j] >> 1) & ((1 << 17) - 1);
        acc_hi += int64_t(coefficient_hi[j]) * hf;
        acc_lo += int64_t(coefficient_lo[j]) * lf;
        acc_ext += int64_t(extension[j]) * hf;
    }
    __int128 z = acc_hi * (1 << 17) + acc_lo + acc_ext * (1 << 8);
    return sat36((z + (__int128(1) << (8 + shift))) >> (9 + shift));
}

int fraction(int64_t y0, int64_t dy)
{
    __int128 numerator = __int128(y0 < 0 ? -y0 : y0) * kStepTime;
    __int128 denominator = dy < 0 ? -__int128(dy) : __int128(dy);
    __int128 tau = numerator / denominator;
    return tau > 65535 ? 65535 : int(tau);
}

// State movement over tau of a segment placed on a parabola
int64_t parabola(int64_t dx, int64_t ec, int tau)
{
    int64_t g = round16(int64_t(tau) * (kStepTime - tau));
    return round16(__int128(dx) * tau) - round16(__int128(ec) * g);
}

uint32_t descriptor(int role, int index, int shift)
{
    return (uint32_t(role & 15) << 14) | (uint32_t(index & 15) << 10) | (uint32_t(shift & 31) << 5);
}

int gate_time(int sample_index)
{
    return (sample_index * kStepTime + 75) / kSamplesPerWindow;
}

// ----------------------------------------------------------------------------
// Records and tokens
// ----------------------------------------------------------------------------
uint32_t encode_record(const EdgeRecord& record)
{
    return (record.shoot_through ? 1u << 16 : 0u) | (uint32_t(record.sample & 0xFF) << 8) | record.gates;
}

uint32_t encode_token(uint16_t window)
{
    return (1u << 17) | window;
}

bool is_token(uint32_t word)
{
    return (word >> 17) & 1;
}

EdgeRecord decode_record(uint32_t word)
{
    EdgeRecord record;
    record.shoot_through = (word >> 16) & 1;
    record.sample = (word >> 8) & 0xFF;
    record.gates = word & 0xFF;
    return record;
}

bool shoot_through(uint8_t gates, const std::vector<Leg>& legs)
{
    for (const Leg& leg : legs) {
        if (leg.first == leg.second) continue;
        if (((gates >> leg.first) & 1) && ((gates >> leg.second) & 1)) return true;
    }
    return false;
}

// ----------------------------------------------------------------------------
// Sampler rule
// ----------------------------------------------------------------------------
std::vector<std::vector<EdgeRecord>> sample_gates(const std::vector<GateChange>& changes,
                                                  const std::vector<Leg>& legs, int windows)
{
    std::vector<std::vector<EdgeRecord>> records(windows);
    if (changes.empty()) return records;

    // The vector seen at sample j is the last change first seen at or before j.
    uint8_t seen = changes.front().gates;
    size_t i = 1;
    while (i < changes.size() && changes[i].time_ps <= 0) seen = changes[i++].gates;
    while (i < changes.size()) {
        int64_t sample = (3 * changes[i].time_ps + 19999) / 20000;
        uint8_t gates = changes[i].gates;
        while (i + 1 < changes.size() && (3 * changes[i + 1].time_ps + 19999) / 20000 == sample)
            gates = changes[++i].gates;
        ++i;
        int64_t window = sample / kSamplesPerWindow;
        if (window >= windows) break;
        if (gates == seen) continue;
        seen = gates;
        EdgeRecord record;
        record.sample = int(sample % kSamplesPerWindow);
        record.gates = gates;
        record.shoot_through = shoot_through(gates, legs);
        records[window].push_back(record);
    }
    return records;
}

// ----------------------------------------------------------------------------
// Source generator
// ----------------------------------------------------------------------------
int64_t sine_table(int index)
{
    static const std::vector<int64_t> table = [] {
        std::vector<int64_t> values(4097);
        for (int i = 0; i <= 4096; ++i)
            values[i] = std::llround(std::ldexp(std::sin(M_PI / 2 * i / 4096.0), 27));
        return values;
    }();
    return table[index];
}

int64_t sine_value(uint32_t phase)
{
    uint32_t quadrant = phase >> 30;
    int64_t a = phase & ((1u << 30) - 1);
    if (quadrant & 1) a = (int64_t(1) << 30) - a;
    int i = int(a >> 18);
    int64_t f = a & ((1 << 18) - 1);
    int64_t low = sine_table(i);
    int64_t high = sine_table(std::min(i + 1, 4096));
    int64_t s = low + (((high - low) * f + (1 << 17)) >> 18);
    return quadrant >= 2 ? -s : s;
}

Status SourceGenerator::write(uint32_t offset, uint32_t data)
{
    // the sampler's leg pairs share the lane's part of scenario control
    if (offset == 0x80) {
        leg_pairs = data & 0x7777'7777u;
        return kOk;
    }
    int j = int(offset / 0x20);
    uint32_t field = offset % 0x20;
    if (offset & 3 || j >= kSources) return kBadAddress;
    SourceRegisters& r = source[j];
    switch (field) {
    case 0x00: r.mode = data & 3; break;
    case 0x04: r.offset_low = data; break;
    case 0x08: r.offset = sign_extend((uint64_t(data & 0xF) << 32) | r.offset_low, 36); break;
    case 0x0C: r.amplitude_low = data; break;
    case 0x10: r.amplitude = sign_extend((uint64_t(data & 0xF) << 32) | r.amplitude_low, 36); break;
    case 0x14: r.phase = data; break;
    case 0x18: r.frequency = data; break;
    default: return kBadAddress;
    }
    return kOk;
}

Status SourceGenerator::read(uint32_t offset, uint32_t& data) const
{
    if (offset == 0x80) {
        data = leg_pairs;
        return kOk;
    }
    int j = int(offset / 0x20);
    uint32_t field = offset % 0x20;
    if (offset & 3 || j >= kSources) return kBadAddress;
    const SourceRegisters& r = source[j];
    switch (field) {
    case 0x00: data = r.mode; break;
    case 0x04: data = uint32_t(r.offset); break;
    case 0x08: data = uint32_t(r.offset >> 32); break;
    case 0x0C: data = uint32_t(r.amplitude); break;
    case 0x10: data = uint32_t(r.amplitude >> 32); break;
    case 0x14: data = r.phase; break;
    case 0x18: data = r.frequency; break;
    default: return kBadAddress;
    }
    return kOk;
}

int64_t SourceGenerator::value(int j, uint32_t window) const
{
    const SourceRegisters& r = source[j];
    if (r.mode == 1) return r.offset;
    if (r.mode != 2) return 0;
    uint32_t phase = r.phase + window * r.frequency;
    __int128 scaled = (__int128(r.amplitude) * sine_value(phase) + (1 << 26)) >> 27;
    return sat36(r.offset + scaled);
}

void SourceGenerator::sample(uint32_t window, int64_t start[kSources], int64_t change[kSources]) const
{
    for (int j = 0; j < kSources; ++j) {
        start[j] = value(j, window);
        change[j] = sat36(__int128(value(j, window + 1)) - start[j]);
    }
}

// ----------------------------------------------------------------------------
// DAC scaling
// ----------------------------------------------------------------------------
uint16_t dac_word(int64_t output, int32_t gain, int32_t offset)
{
    int64_t hi = output >> 18;
    int64_t value = ((hi * gain + (1 << 17)) >> 18) + offset;
    value = std::clamp<int64_t>(value, -32768, 32767);
    return uint16_t(value + 32768);
}

std::array<DacChannel, kDacChannels> default_dac_channels()
{
    std::array<DacChannel, kDacChannels> channels;
    for (int c = 0; c < kDacChannels; ++c) channels[c] = {c / 4, c % 4, 1 << 16, 0};
    return channels;
}

std::array<uint16_t, kDacChannels> dac_words(const std::array<std::array<int64_t, kOutputs>, kLanes>& outputs,
                                             const std::array<DacChannel, kDacChannels>& channels)
{
    std::array<uint16_t, kDacChannels> words;
    for (int c = 0; c < kDacChannels; ++c) {
        const DacChannel& channel = channels[c];
        words[c] = dac_word(outputs[channel.lane][channel.output], channel.gain, channel.offset);
    }
    return words;
}

}  // namespace grassbird
