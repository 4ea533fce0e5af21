// ============================================================================
// test_model.cpp  Unit tests of the bit-exact model
// ============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

#include "grassbird_model.h"
#include "test_network.h"

using namespace grassbird;

namespace {

// With --perturb every check is judged against a wrong expectation, so each one is seen to fail.
bool perturb = false;
int passed = 0;
int failed = 0;

void report(bool ok, const std::string& name, const std::string& detail)
{
    if (ok) {
        ++passed;
        return;
    }
    ++failed;
    std::printf("FAIL %s: %s\n", name.c_str(), detail.c_str());
}

void check_equal(const std::string& name, int64_t got, int64_t expected)
{
    if (perturb) expected += 1;
    report(got == expected, name, "got " + std::to_string(got) + ", expected " + std::to_string(expected));
}

void check_true(const std::string& name, bool condition)
{
    if (perturb) condition = !condition;
    report(condition, name, "condition is false");
}

void check_near(const std::string& name, double got, double expected, double tolerance)
{
    if (perturb) expected += 2 * tolerance + 1;
    char text[160];
    std::snprintf(text, sizeof text, "got %.9g, expected %.9g within %.3g", got, expected, tolerance);
    report(std::fabs(got - expected) <= tolerance, name, text);
}

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
Lane load(const TestNetwork& net, SourceGenerator& sources)
{
    Lane lane;
    std::string message = load_image(net.image(), lane, sources);
    if (!message.empty()) {
        std::printf("FAIL load: %s\n", message.c_str());
        ++failed;
    }
    return lane;
}

StepResult run_window(Lane& lane, const SourceGenerator& sources, uint16_t window,
                      const std::vector<EdgeRecord>& records)
{
    for (const EdgeRecord& record : records) lane.push(encode_record(record), sources);
    std::optional<StepResult> result = lane.push(encode_token(window), sources);
    if (!result) {
        std::printf("FAIL window %u did not step\n", window);
        ++failed;
        return StepResult();
    }
    return *result;
}

int64_t lsb(double fraction)
{
    return fixed36(fraction);
}

// ----------------------------------------------------------------------------
// Row arithmetic
// ----------------------------------------------------------------------------
void test_helpers()
{
    check_equal("sat36 high", sat36(__int128(1) << 40), kMax36);
    check_equal("sat36 low", sat36(-(__int128(1) << 40)), kMin36);
    check_equal("sat36 pass", sat36(-12345), -12345);
    check_equal("round16 half up", round16(32768), 1);
    check_equal("round16 negative half", round16(-32768), 0);
    check_equal("round16 negative below half", round16(-32769), -1);
    check_equal("round16 one", round16(65536 + 32767), 1);
    check_equal("sign_extend 36", sign_extend(0xF00000000ull, 36), -(int64_t(1) << 32));
    check_equal("sign_extend 18", sign_extend(0x3FFFF, 18), -1);
}

void test_operands()
{
    check_equal("operand top clamps", operand_rounded(kMax36), (1 << 17) - 1);
    check_equal("operand bottom", operand_rounded(kMin36), -(1 << 17));
    check_equal("operand +1.5 rounds up", operand_rounded(3 << 17), 2);
    check_equal("operand -1.5 rounds up", operand_rounded(-(3 << 17)), -1);
    check_equal("operand -0.5 rounds to zero", operand_rounded(-(1 << 17)), 0);
    check_equal("operand below -0.5", operand_rounded(-(1 << 17) - 1), -1);
}

void test_rows()
{
    int32_t c[20];
    int64_t hi[20];
    for (int j = 0; j < 20; ++j) {
        c[j] = 0;
        hi[j] = 0;
    }
    c[0] = 3;
    hi[0] = -1;
    check_equal("shift 0 scales up", row_rounded(c, hi, 1, 0), -3 * 256);
    check_equal("shift 8 is exact", row_rounded(c, hi, 1, 8), -3);
    check_equal("shift 9 rounds -1.5 up", row_rounded(c, hi, 1, 9), -1);
    c[0] = 1;
    check_equal("shift 9 rounds -0.5 to zero", row_rounded(c, hi, 1, 9), 0);
    c[0] = 3;
    hi[0] = 1;
    check_equal("shift 9 rounds +1.5 up", row_rounded(c, hi, 1, 9), 2);
    c[0] = (1 << 22) + (1 << 17) - 1;
    hi[0] = 1;
    c[0] = 131071;
    hi[0] = 131071;
    check_equal("shift 31", row_rounded(c, hi, 1, 31), (int64_t(131071) * 131071 + (1 << 22)) >> 23);
    hi[0] = -131072;
    check_equal("shift 31 negative", row_rounded(c, hi, 1, 31), (int64_t(131071) * -131072 + (1 << 22)) >> 23);

    for (int j = 0; j < 20; ++j) {
        c[j] = 131071;
        hi[j] = 131071;
    }
    check_equal("saturates high", row_rounded(c, hi, 20, 0), kMax36);
    for (int j = 0; j < 20; ++j) hi[j] = -131072;
    check_equal("saturates low", row_rounded(c, hi, 20, 0), kMin36);
    check_equal("saturates at shift 8", row_rounded(c, hi, 20, 8), kMin36);
    check_equal("no saturation at shift 31", row_rounded(c, hi, 20, 31),
                (int64_t(20) * 131071 * -131072 + (1 << 22)) >> 23);
}

void test_fresh_rows()
{
    // the fresh value must be right to 2^-21 of full scale (2^14 LSBs)
    std::mt19937_64 random(7);
    std::uniform_real_distribution<double> coefficient(-1.0, 1.0);
    std::uniform_real_distribution<double> operand(-0.95, 0.95);
    double worst = 0;
    for (int trial = 0; trial < 2000; ++trial) {
        int w = 1 + int(random() % 20);
        std::vector<double> row(w);
        int64_t v[32] = {};
        double exact = 0;
        for (int j = 0; j < w; ++j) {
            row[j] = coefficient(random) / w;
            v[j] = lsb(operand(random));
            exact += row[j] * double(v[j]);
        }
        int shift = row_shift(row, true);
        std::vector<int32_t> main, extension;
        fresh_coefficients(row, shift, main, extension);
        int64_t got = row_fresh(main.data(), main.data(), extension.data(), v, w, shift);
        worst = std::max(worst, std::fabs(double(got) - exact));
    }
    check_near("fresh row within 2^-21", worst / 16384.0, 0, 1);

    // 100/100.05 against 325 V of 500 V: the coarse form is off by about 1.2 mV
    std::vector<double> row = {100.0 / 100.05};
    int64_t v[1] = {lsb(325.0 / 500.0)};
    double exact = row[0] * double(v[0]);
    int shift = row_shift(row, true);
    std::vector<int32_t> main, extension;
    fresh_coefficients(row, shift, main, extension);
    double fresh_error = std::fabs(double(row_fresh(main.data(), main.data(), extension.data(), v, 1, shift)) - exact);
    int rounded_shift = row_shift(row, false);
    std::vector<int32_t> coarse = row_coefficients(row, rounded_shift);
    int64_t hi[1] = {operand_rounded(v[0])};
    double coarse_error = std::fabs(double(row_rounded(coarse.data(), hi, 1, rounded_shift)) - exact);
    check_near("ESR row fresh error below 2^-21", fresh_error / 16384.0, 0, 1);
    check_true("ESR row coarse error above 2^-21", coarse_error > 16384.0);

    // extension range
    bool in_range = true;
    for (int trial = 0; trial < 1000; ++trial) {
        std::vector<double> r = {coefficient(random), coefficient(random) * 1e-3};
        fresh_coefficients(r, row_shift(r, true), main, extension);
        for (int32_t e : extension) in_range = in_range && e >= -256 && e <= 255;
    }
    check_true("extension within -256 to 255", in_range);
}

// ----------------------------------------------------------------------------
// Division, time and tie rules
// ----------------------------------------------------------------------------
void test_parabola()
{
    double worst = 0;
    std::mt19937_64 random(11);
    for (int trial = 0; trial < 5000; ++trial) {
        int64_t dx = int64_t(random() % (1ull << 34)) - (int64_t(1) << 33);
        int64_t ec = int64_t(random() % (1ull << 30)) - (int64_t(1) << 29);
        int tau = int(random() % 65537);
        double sigma = tau / 65536.0;
        double exact = double(dx) * sigma - double(ec) * sigma * (1 - sigma);
        worst = std::max(worst, std::fabs(double(parabola(dx, ec, tau)) - exact));
    }
    check_near("parabola within 2 LSBs plus the g rounding", worst, 0, 2 + std::ldexp(1, 29) / 65536.0);
    check_equal("parabola over a whole step is the increment", parabola(123456789, 987654, 65536), 123456789);
    check_equal("parabola at zero", parabola(123456789, 987654, 0), 0);
    check_equal("parabola at half a step", parabola(0, 1 << 20, 32768), -(1 << 18));
    check_equal("descriptor layout", descriptor(kRoleCurv, 11, 31), (8u << 14) | (11u << 10) | (31u << 5));
}

void test_division()
{
    check_equal("tau one third", fraction(1, -3), 21845);
    check_equal("tau floor", fraction(-5, 7), 46811);
    check_equal("tau clamps at 65535", fraction(10, -10), 65535);
    check_equal("tau of large values", fraction(kMax36, kMin36), 65535);
    check_equal("tau of zero", fraction(0, 5), 0);
    check_equal("tau just below one", fraction(kMax36 - (int64_t(1) << 20), kMin36), 65533);
    check_equal("gate time of sample 0", gate_time(0), 0);
    check_equal("gate time of sample 1", gate_time(1), 437);
    check_equal("gate time of sample 75", gate_time(75), 32768);
    check_equal("gate time of sample 149", gate_time(149), 65099);
}

void test_ties()
{
    // Diodes 0 and 1 cross at the same point, so diode 0 must win.
    RampOptions options;
    options.retry_on_first = false;
    TestNetwork net = ramp_network(options);
    for (TestSet& set : net.sets) {
        set.monitor[1] = set.monitor[0];
        set.monitor_change[1] = set.monitor_change[0];
    }
    SourceGenerator sources;
    Lane lane = load(net, sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {});
    check_true("tie first change exists", !step.changes.empty());
    if (!step.changes.empty()) check_equal("tie lowest diode wins", step.changes[0].index, 0);

    // A gate record at exactly the diode time wins the tie. The threshold puts the crossing in
    // the middle of the sample 20 time step, so the rounded fraction equals its time.
    int tie_time = gate_time(20);
    double threshold = -0.3 + (tie_time + 0.5) / 65536.0 * 0.8;
    net = ramp_network(options);
    for (int c = 0; c < 8; ++c)
        if (!(c & 1)) net.sets[c].monitor[0] = {1, 0, -2 * threshold, 0, 0};
    SourceGenerator sources_b;
    Lane lane_b = load(net, sources_b);
    lane_b.write(reg::kControl, 1);
    int64_t start[4] = {fixed36(0.8), fixed36(0.5)};
    int64_t change[4] = {};
    Segment probe = lane_b.pass(0, 0, {fixed36(-0.3)}, 0, start, change);
    check_equal("probe diode time equals sample 20", fraction(probe.y0[0], probe.dy[0]), tie_time);
    StepResult tie = run_window(lane_b, sources_b, 0, {{20, 0x01, false}});
    check_true("tie record wins", tie.changes.size() >= 2 && tie.changes[0].kind == 'G');
    check_true("tie diode follows at the same time",
               tie.changes.size() >= 2 && tie.changes[1].index == 0 && tie.changes[1].time == tie_time);
}

// ----------------------------------------------------------------------------
// Consistency band
// ----------------------------------------------------------------------------
void test_band()
{
    RampOptions options;
    options.retry_on_first = false;
    options.band = 16;
    TestNetwork net = ramp_network(options);
    SourceGenerator sources;
    Lane lane = load(net, sources);
    lane.prepare();

    // diode 0 on at zero current with a small negative residue and a positive slope
    Segment segment;
    segment.set = 1;
    segment.vector = 0x001;
    segment.y0[0] = -3;
    segment.dy[0] = 1000;
    segment.y0[1] = -100000;
    segment.y0[2] = -100000;
    check_equal("band keeps a rising on-diode", lane.inconsistent(segment), 0);
    segment.dy[0] = -1000;
    check_equal("band flips a falling on-diode", lane.inconsistent(segment), 1);
    segment.y0[0] = -17;
    segment.dy[0] = 1000;
    check_equal("outside band judged by value", lane.inconsistent(segment), 1);
    segment.vector = 0x000;
    segment.set = 0;
    segment.y0[0] = 3;
    segment.dy[0] = -1000;
    check_equal("band keeps a falling off-diode", lane.inconsistent(segment), 0);
    segment.vector = 0x001;
    segment.set = 1;
    segment.y0[0] = 3;
    segment.dy[0] = -1000;
    check_equal("allowed side is left to detection", lane.inconsistent(segment), 0);
    check_equal("allowed side crosses", lane.crossing(segment), 1);

    TestNetwork zero_band = ramp_network(RampOptions{false, false, 3, 255, 0});
    SourceGenerator sources_b;
    Lane strict = load(zero_band, sources_b);
    strict.prepare();
    segment.vector = 0x001;
    segment.set = 1;
    segment.y0[0] = -3;
    segment.dy[0] = 1000;
    check_equal("zero band flips the residue", strict.inconsistent(segment), 1);
}

// ----------------------------------------------------------------------------
// Sine table and sources
// ----------------------------------------------------------------------------
void test_sine()
{
    check_equal("S[0]", sine_table(0), 0);
    check_equal("S[4096]", sine_table(4096), int64_t(1) << 27);
    check_equal("S[2048]", sine_table(2048), std::llround(std::ldexp(std::sqrt(0.5), 27)));

    double worst = 0;
    for (uint64_t phase = 0; phase < (uint64_t(1) << 32); phase += 104729) {
        double exact = std::ldexp(std::sin(2 * M_PI * double(phase) / 4294967296.0), 27);
        worst = std::max(worst, std::fabs(double(sine_value(uint32_t(phase))) - exact));
    }
    check_near("sine within 2^-24 of amplitude", worst, 0, 8.0);
    check_equal("sine quarter", sine_value(1u << 30), int64_t(1) << 27);
    check_equal("sine three quarters", sine_value(3u << 30), -(int64_t(1) << 27));

    SourceGenerator sources;
    sources.write(0x00, 2);
    sources.write(0x04, 0);
    sources.write(0x08, 0);
    int64_t amplitude = fixed36(0.9);
    sources.write(0x0C, uint32_t(amplitude));
    sources.write(0x10, uint32_t(amplitude >> 32) & 0xF);
    sources.write(0x14, 0x12345678);
    sources.write(0x18, 4294967);
    double worst_source = 0;
    for (uint32_t k = 0; k < 5000; k += 7) {
        double phase = double(uint32_t(0x12345678u + k * 4294967u)) / 4294967296.0;
        double exact = double(amplitude) * std::sin(2 * M_PI * phase);
        worst_source = std::max(worst_source, std::fabs(double(sources.value(0, k)) - exact));
    }
    check_near("sine source within 2^-24 of amplitude", worst_source, 0, std::ldexp(double(amplitude), -24) + 1);
    int64_t start[4], change[4];
    sources.sample(10, start, change);
    check_equal("source change is u(k+1) - u(k)", change[0], sources.value(0, 11) - sources.value(0, 10));
    sources.write(0x20, 1);
    sources.write(0x24, 0x00000005);
    sources.write(0x28, 0x0000000F);
    check_equal("constant source sign-extends", sources.value(1, 3), -(int64_t(1) << 32) + 5);
    check_equal("zero source", sources.value(2, 3), 0);
}

// ----------------------------------------------------------------------------
// Sampler rule, records and DAC words
// ----------------------------------------------------------------------------
void test_sampler()
{
    // 6666.67 ps per sample: 1 ps is first seen at sample 1, 6667 ps at sample 2
    std::vector<GateChange> changes = {{0, 0x00}, {1, 0x01}, {6667, 0x03}, {990000, 0x01}, {999999, 0x02}, {1000000, 0x06},
                                       {1003000, 0x06}, {1003001, 0x07}, {1004000, 0x06}};
    std::vector<std::vector<EdgeRecord>> records = sample_gates(changes, {{1, 2}}, 2);
    check_equal("window 0 records", records[0].size(), 3);
    check_equal("window 1 records", records[1].size(), 1);
    if (records[0].size() == 3 && records[1].size() == 1) {
        check_equal("1 ps at sample 1", records[0][0].sample, 1);
        check_equal("6667 ps at sample 2", records[0][1].sample, 2);
        check_equal("999999 ps and 1000000 ps share sample 150", records[1][0].sample, 0);
        check_equal("merged vector", records[1][0].gates, 0x06);
        check_true("leg 1-2 shoot-through", records[1][0].shoot_through);
        check_true("no shoot-through", !records[0][1].shoot_through);
        check_equal("sample 149", records[0][2].sample, 149);
    }
    EdgeRecord record{149, 0xA5, true};
    EdgeRecord back = decode_record(encode_record(record));
    check_equal("record round trip", back.sample * 512 + back.gates * 2 + back.shoot_through, 149 * 512 + 0xA5 * 2 + 1);
    check_true("token flag", is_token(encode_token(77)) && !is_token(encode_record(record)));
    check_equal("token window", encode_token(0xBEEF) & 0xFFFF, 0xBEEF);
}

void test_dac()
{
    check_equal("DAC zero", dac_word(0, 1 << 16, 0), 0x8000);
    check_equal("DAC full scale", dac_word(kMax36, 1 << 16, 0), 0xFFFF);
    check_equal("DAC negative full scale", dac_word(kMin36, 1 << 16, 0), 0x0000);
    check_equal("DAC four hi LSBs", dac_word(int64_t(4) << 18, 1 << 16, 0), 0x8001);
    check_equal("DAC negative rounding", dac_word(-(int64_t(1) << 18), 1 << 15, 0), 0x8000);
    check_equal("DAC offset", dac_word(0, 1 << 16, -100), 0x8000 - 100);
    check_equal("DAC clamp", dac_word(kMax36, 1 << 17, 0), 0xFFFF);
    auto channels = default_dac_channels();
    check_equal("DAC channel 13 map", channels[13].lane * 4 + channels[13].output, 13);
    std::array<std::array<int64_t, kOutputs>, kLanes> outputs{};
    outputs[3][1] = -(int64_t(7) << 18);
    channels[20].gain = 1 << 15;
    auto words = dac_words(outputs, channels);
    check_equal("DAC words of lane 3", words[13], 0x8000 - 2);
    check_equal("DAC words other channel", words[12], 0x8000);
    channels[20].lane = 3;
    channels[20].output = 1;
    check_equal("DAC words with a selected source and gain", dac_words(outputs, channels)[20], 0x8000 - 1);
}

// ----------------------------------------------------------------------------
// Register port
// ----------------------------------------------------------------------------
void test_registers()
{
    SourceGenerator sources;
    TestNetwork net = ramp_network();
    Lane lane = load(net, sources);
    uint32_t data = 0;
    check_equal("SHAPE read back", lane.read(reg::kShape, data) == kOk ? data : 0,
                1 | (2 << 4) | (5 << 8) | (3 << 16) | (3 << 20) | (255u << 24));
    lane.read(reg::kState + 4, data);
    check_equal("STATE high sign-extended", int32_t(data), -3);
    lane.read(reg::kTopology + 4 * 0x1B, data);
    check_equal("invalid entry is zero", data, 0);
    lane.read(reg::kTopology + 4 * 0x0B, data);
    check_equal("valid entry", data, 0x23);
    check_equal("STATUS write is refused", lane.write(reg::kStatus, 0), kReadOnly);
    check_equal("counter write is refused", lane.write(reg::kCounters + 8, 0), kReadOnly);
    check_equal("unmapped offset", lane.write(0x000030, 0), kBadAddress);
    check_equal("unaligned offset", lane.write(0x000009, 0), kBadAddress);
    check_equal("coefficient past multiplier 23", lane.write(reg::kCoefficient + 4 * 24 * 1024, 0), kBadAddress);
    check_equal("RUN", lane.write(reg::kControl, 1), kOk);
    check_equal("COEFF while running", lane.write(reg::kCoefficient, 0), kLaneRunning);
    check_equal("TOPOLOGY while running", lane.write(reg::kTopology, 0), kLaneRunning);
    check_equal("STATE while running", lane.write(reg::kState, 0), kLaneRunning);
    check_equal("SHAPE while running", lane.write(reg::kShape, 0), kLaneRunning);
    check_equal("HINT while running", lane.write(reg::kHint, 0), kLaneRunning);
    check_equal("COEFF read while running", lane.read(reg::kCoefficient, data), kLaneRunning);
    check_equal("TOPOLOGY read while running", lane.read(reg::kTopology, data), kLaneRunning);
    check_equal("STATE read while running", lane.read(reg::kState + 4, data), kLaneRunning);
    check_equal("OUTPUT read while running", lane.read(reg::kOutput, data), kOk);
    lane.read(reg::kSwitchVector, data);
    check_equal("SWITCH_INIT with set 0 after RUN", data, 0);
    lane.read(reg::kStatus, data);
    check_equal("STATUS running", data & 3, 1);
    check_equal("CONTROL while running", lane.write(reg::kControl, 0), kOk);
    check_equal("COEFF after halt", lane.write(reg::kCoefficient, 0), kOk);
    check_true("image has no problems", lane.image_problems().empty());
}

// ----------------------------------------------------------------------------
// Hints
// ----------------------------------------------------------------------------
void test_hints()
{
    // leg of transistors 0 (high) and 2 (low) with own diodes 1 and 3
    TestNetwork net;
    net.kind = {kTransistor, kDiode, kTransistor, kDiode};
    net.gate[0] = 0;
    net.gate[1] = 2;
    net.hint[0] = make_hint(0x008, 0x002, 1);
    net.hint[2] = make_hint(0x002, 0x008, 3);
    net.sets.resize(1);
    SourceGenerator sources;
    Lane lane = load(net, sources);
    check_equal("high turns off, low diode takes over", lane.apply_gates(0x001, 0x00), 0x008);
    check_equal("high turns off with own diode on", lane.apply_gates(0x003, 0x00), 0x002);
    check_equal("low turns on, its diode turns off", lane.apply_gates(0x008, 0x02), 0x004);
    check_equal("swap in one sample ends with turn-on", lane.apply_gates(0x001, 0x02), 0x004);
    check_equal("unmapped gates ignored", lane.apply_gates(0x001, 0xFD), 0x001);
}

void test_crossing_hints()
{
    // diode 0 names diode 2 in its on mask, diode 2 names diode 1 in its off mask
    RampOptions options;
    options.retry_on_first = false;
    TestNetwork net = ramp_network(options);
    net.hint[0] = make_hint(0x004, 0x000, -1);
    net.hint[2] = make_hint(0x000, 0x002, -1);
    SourceGenerator sources;
    Lane lane = load(net, sources);
    check_equal("crossing on sets the on mask", lane.apply_crossing(0x000, 0), 0x005);
    check_equal("crossing off leaves the on mask", lane.apply_crossing(0x005, 0), 0x004);
    check_equal("crossing off clears the off mask", lane.apply_crossing(0x006, 2), 0x000);
    check_equal("crossing on leaves the off mask", lane.apply_crossing(0x002, 2), 0x006);
    check_equal("crossing without a hint", lane.apply_crossing(0x001, 1), 0x003);

    // The hint switches diode 2 on with diode 0 at 1/8, where the ramp would reach it only at 3/4.
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {});
    check_equal("hinted events", step.events, 2);
    check_equal("hinted retries", step.retries, 0);
    check_equal("hinted final vector", step.vector, 0x007);
    check_equal("hinted changes listed", step.changes.size(), 3);
    if (step.changes.size() == 3) {
        check_equal("hinted diode with its crossing", step.changes[1].index * 65536 + step.changes[1].time,
                    2 * 65536 + step.changes[0].time);
        check_equal("hinted change kind", step.changes[1].kind, 'D');
        check_near("diode 1 at 3/8", step.changes[2].time, 24576, 2);
    }
}

// ----------------------------------------------------------------------------
// Directed steps
// ----------------------------------------------------------------------------
void test_three_events_and_retry()
{
    SourceGenerator sources;
    Lane lane = load(ramp_network(), sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {{100, 0x01, false}});
    check_equal("three events", step.events, 3);
    check_equal("one retry", step.retries, 1);
    check_equal("no cut", step.cut, kCutNone);
    check_equal("final vector", step.vector, 0x00F);
    check_equal("changes listed", step.changes.size(), 4);
    if (step.changes.size() == 4) {
        check_near("diode 0 near 1/8", step.changes[0].time, 8192, 2);
        check_equal("retry flip reported with its event", step.changes[1].index * 256 + step.changes[1].time,
                    2 * 256 + step.changes[0].time);
        check_near("diode 1 near 3/8", step.changes[2].time, 24576, 2);
        check_equal("gate at sample 100", step.changes[3].time, gate_time(100));
    }
    check_near("end state", double(step.state[0]) / std::ldexp(1, 35), 0.5, 1e-5);
    check_near("output 2 holds set 7", double(step.output[2]) / std::ldexp(1, 35), 7.0 / 8, 1e-5);

    // Five passes of 5 + 3 + 11 cycles, three crossing monitors divided in the first pass and one after
    // the retry, three events of 7 cycles, one retry of 3 and the finish of n + 13.
    CycleCosts costs;
    int pass = costs.batch(5, 3, 0);
    int expected = 1 + 5 * pass + 4 * costs.divide + 3 * costs.event_after(1, 5, 1, 2) + costs.retry_issue +
                   costs.finish_after(1, 5, 1);
    check_equal("cycle count", step.cycles, expected);
    check_equal("cycle count by hand", step.cycles, 170);
    check_equal("EVENTS counter", lane.counter(kEvents), 3);
    check_equal("GATE_EVENTS counter", lane.counter(kGateEvents), 1);
    check_equal("DIODE_EVENTS counter", lane.counter(kDiodeEvents), 2);
    check_equal("RETRIES counter", lane.counter(kRetries), 1);
    check_equal("CYCLES_LAST", lane.counter(kCyclesLast), expected);
}

void test_curvature()
{
    // Three diode events on a ramp with a constant curvature row: every rollback and the finish
    // follow the parabola through the segment start.
    RampOptions options;
    options.retry_on_first = false;
    TestNetwork net = ramp_network(options);
    for (TestSet& set : net.sets) set.curvature[0] = {0, 0, 0.2, 0, 0};
    SourceGenerator sources;
    Lane lane = load(net, sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {});
    check_equal("curvature events", step.events, 3);
    double x = -0.3, t = 0;
    for (const SwitchChange& change : step.changes) {
        double sigma = (change.time - t) / 65536.0;
        x += 0.8 * sigma - 0.1 * sigma * (1 - sigma);
        t = change.time;
    }
    double rest = (65536 - t) / 65536.0;
    x += 0.8 * rest - 0.1 * rest * (1 - rest);
    // dx and ec carry the 18-bit operand rounding of u0 and u1, 2^-18 of full scale each
    check_near("curvature end state", double(step.state[0]) / std::ldexp(1, 35), x, 1e-5);
    check_true("curvature moves the end state", std::fabs(x - 0.5) > 1e-3);
}

void test_fourth_event()
{
    SourceGenerator sources;
    Lane lane = load(ramp_network(), sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {{100, 0x01, false}, {120, 0x00, false}});
    check_equal("fourth cut", step.cut, kCutByFourth);
    check_equal("fourth events", step.events, 3);
    check_equal("boundary applies last gates", step.vector, 0x007);
    check_equal("CUT_FOURTH", lane.counter(kCutFourth), 1);
    StepResult next = run_window(lane, sources, 1, {});
    bool boundary = false;
    for (const SwitchChange& change : next.changes) boundary |= change.kind == 'B' && change.index == 3 && change.time == 0;
    check_true("boundary change reported in the next window", boundary);
}

void test_retry_limit()
{
    RampOptions options;
    options.oscillate = true;
    options.retry_limit = 2;
    SourceGenerator sources;
    Lane lane = load(ramp_network(options), sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {});
    check_equal("retry cut", step.cut, kCutByRetry);
    check_equal("retries counted up to the one above the limit", step.retries, 3);
    check_equal("retry fault cause", lane.fault_cause(), kFaultRetry);
    check_equal("keeps the last consistent vector", step.vector, 0x000);
    check_equal("events accepted before the cut", step.events, 1);
    check_near("finishes from the first segment", double(step.state[0]) / std::ldexp(1, 35), 0.5, 1e-5);
    lane.write(reg::kControl, 3);
    check_true("FAULT_CLEAR clears the fault", !lane.fault());
}

void test_invalid_and_shoot_through()
{
    SourceGenerator sources;
    RampOptions options;
    options.retry_on_first = false;
    Lane lane = load(ramp_network(options), sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {{10, 0x01, false}, {20, 0x03, false}, {30, 0x02, false}});
    check_equal("invalid vector counted", lane.counter(kInvalidVector), 1);
    check_equal("invalid fault cause", lane.fault_cause(), kFaultInvalid);
    check_equal("invalid event not accepted", step.events, 3);
    check_equal("invalid step cut by the fourth event", step.cut, kCutByFourth);

    SourceGenerator sources_b;
    Lane lane_b = load(ramp_network(options), sources_b);
    lane_b.write(reg::kControl, 1);
    StepResult shorted = run_window(lane_b, sources_b, 0, {{10, 0x01, true}});
    check_equal("shoot-through counted", lane_b.counter(kShootThrough), 1);
    check_equal("shoot-through fault cause", lane_b.fault_cause(), kFaultShootThrough);
    check_equal("shoot-through keeps the transistor off", shorted.vector & 0x018, 0);
}

void test_cycle_cut()
{
    RampOptions options;
    options.cycle_budget = 80;
    SourceGenerator sources;
    Lane lane = load(ramp_network(options), sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {{100, 0x01, false}});
    check_equal("cycle cut", step.cut, kCutByCycles);

    // The pass after the first event would issue in cycle 54, and 54 + (5 + 11 + 3) + 1 + 13 exceeds 80, so
    // the event is not taken and the step is finished from the first pass at its DECIDE in cycle 47.
    check_equal("events within 80 cycles", step.events, 0);
    CycleCosts costs;
    int decide = 1 + costs.batch(5, 3, 3);
    int issue = decide + costs.event_issue;
    check_equal("cut pass issue cycle", issue, 54);
    check_equal("budget term", costs.guard(1, 5, 1, 3), 33);
    check_equal("cycle count of the cut step", step.cycles, decide + costs.finish_after(1, 5, 1));
    check_equal("cycle count of the cut step by hand", step.cycles, 61);
    check_equal("boundary applies the gate", step.vector, 0x008);
    check_equal("CUT_CYCLES", lane.counter(kCutCycles), 1);
}

void test_late_start()
{
    // The check for the pass issued in cycle 54 costs 54 + 33 = 87 (see the cycle cut above), so at a
    // budget of 87 that pass goes on for a step started on time, and every cycle of a late start comes off
    // the budget.
    auto first_step = [](int budget, int offset) {
        RampOptions options;
        options.cycle_budget = budget;
        SourceGenerator sources;
        Lane lane = load(ramp_network(options), sources);
        lane.write(reg::kControl, 1);
        lane.push(encode_record({100, 0x01, false}), sources);
        std::optional<StepResult> step = lane.push(encode_token(0), sources, offset);
        return step ? *step : StepResult();
    };
    check_equal("on time, the check on the boundary lets the pass go on", first_step(87, 0).cycles, 100);
    check_equal("one cycle late, the same check cuts", first_step(87, 1).cycles, 61);
    check_equal("one cycle late with one more cycle of budget", first_step(88, 1).cycles, 100);
    check_equal("seven cycles late on the boundary", first_step(94, 7).cycles, 100);
    check_equal("seven cycles late, one cycle short", first_step(93, 7).cycles, 61);
    check_equal("start offset in the step result", first_step(93, 7).start_offset, 7);
}

void test_lane_variants()
{
    // Every variant computes the same step as the present lane and differs only in its cycle count.
    SourceGenerator sources;
    Lane present = load(ramp_network(), sources);
    present.write(reg::kControl, 1);
    StepResult reference = run_window(present, sources, 0, {{100, 0x01, false}});

    int cycles[4] = {};
    for (int variant = 1; variant < 4; ++variant) {
        bool pipeline90 = variant & 1, speculate = variant & 2;
        std::string name = std::string(pipeline90 ? "pipeline90 " : "") + (speculate ? "speculate " : "");
        Lane lane(lane_costs(pipeline90, speculate));
        std::string message = load_image(ramp_network().image(), lane, sources);
        check_true(name + "image loads", message.empty());
        lane.write(reg::kControl, 1);
        StepResult step = run_window(lane, sources, 0, {{100, 0x01, false}});
        check_equal(name + "events", step.events, reference.events);
        check_equal(name + "retries", step.retries, reference.retries);
        check_equal(name + "vector", step.vector, reference.vector);
        check_true(name + "states and outputs", step.state == reference.state && step.output == reference.output);
        bool same_changes = step.changes.size() == reference.changes.size();
        for (size_t k = 0; same_changes && k < step.changes.size(); ++k)
            same_changes = step.changes[k].time == reference.changes[k].time &&
                           step.changes[k].index == reference.changes[k].index;
        check_true(name + "changes", same_changes);
        cycles[variant] = step.cycles;
    }

    // Passes of 5 + 3 + 5, four divisions of 5, three events of 3, one retry of 2, finish of n + 7
    check_equal("pipeline90 cycle count by hand", cycles[1], 1 + 5 * 13 + 4 * 5 + 3 * 3 + 2 + 8);

    // The diode events issue 7 - m = 5 cycles after DECIDE. The gate edge's pass issues w + 13 - m = 16
    // cycles after the pass before it, and the finish publishes w + 5 + n + 14 = 25 cycles after its issue.
    CycleCosts costs = lane_costs(false, true);
    int second = 1 + costs.batch(5, 3, 3) + 5;
    int third = second + costs.batch(5, 3, 0) + costs.retry_issue;
    int fourth = third + costs.batch(5, 3, 1) + 5;
    int fifth = fourth + costs.speculative_issue(5, 2);
    check_equal("speculative gate pass issue", fifth - fourth, 16);
    check_equal("speculate cycle count", cycles[2], fifth + 25);
    check_equal("speculate cycle count by hand", cycles[2], 148);
    check_true("both variants are the shortest", cycles[3] < cycles[1] && cycles[3] < cycles[2]);
}

void test_scripted_steps()
{
    // Without speculation the scripted step agrees with the closed form of the events table.
    int mismatches = 0, shapes = 0;
    for (int pipeline90 = 0; pipeline90 < 2; ++pipeline90) {
        CycleCosts costs = lane_costs(pipeline90, false);
        for (int n = 1; n <= kMaxStates; ++n)
            for (int m = 1; m <= kSources; ++m)
                for (int d = 0; d <= kSwitches; ++d) {
                    if (batches_for(n, d) != 1) continue;
                    ++shapes;
                    EventBudget e = event_budget(costs, n, m, d, 80);
                    int quads = d;
                    auto cycles = [&](const char* script) {
                        return scripted_cycles(costs, n, m, quads, quads, 1 << 20, script);
                    };
                    if (cycles("F") != e.no_event || cycles("GF") != e.no_event + e.gate_event ||
                        cycles("DRDRDRF") != e.no_event + 3 * (e.diode_event + e.retry))
                        ++mismatches;
                }
    }
    check_true("scripted shapes", shapes > 40);
    check_equal("scripted steps against the closed form", mismatches, 0);

    // The present costs are those of the lane RTL.
    CycleCosts present = lane_costs(false, false), plain;
    check_equal("present lane costs", present.guard(1, 4, 2, 1) * 1000 + present.event_after(1, 10, 2, 4) * 10 +
                                          present.finish_after(2, 20, 12),
                plain.guard(1, 4, 2, 1) * 1000 + plain.event_after(1, 10, 2, 4) * 10 + plain.finish_after(2, 20, 12));
    check_equal("budget cut in a script", scripted_cycles(present, 2, 1, 1, 1, 80, "DRF"), -1);
}

void test_fallback_finish()
{
    // The start vector oscillates, so the retry limit cuts the step before any segment is accepted
    // and the step is finished at t = 0 in the fallback, SWITCH_INIT with set 0.
    RampOptions options;
    options.oscillate = true;
    options.retry_limit = 2;
    TestNetwork net = ramp_network(options);
    net.switch_init = 0x005;
    SourceGenerator sources;
    Lane lane = load(net, sources);
    lane.write(reg::kControl, 1);
    StepResult step = run_window(lane, sources, 0, {});
    check_equal("start retry cut", step.cut, kCutByRetry);
    check_equal("start retry events", step.events, 0);
    check_equal("start retry keeps SWITCH_INIT", step.vector, 0x005);
    check_equal("start retry set 0", step.set, 0);
    check_near("fallback output 2 is set 0", double(step.output[2]) / std::ldexp(1, 35), 0, 1e-6);
    check_near("fallback end state", double(step.state[0]) / std::ldexp(1, 35), 0.5, 1e-5);
    StepResult next = run_window(lane, sources, 1, {});
    check_equal("next step oscillates again", next.cut, kCutByRetry);
    check_true("no change reported for the fallback", step.changes.empty());

    // an invalid SWITCH_INIT is counted at the first step
    net = ramp_network();
    net.switch_init = 0x018;
    SourceGenerator sources_b;
    Lane invalid = load(net, sources_b);
    invalid.write(reg::kControl, 1);
    check_equal("no count at RUN", invalid.counter(kInvalidVector), 0);
    run_window(invalid, sources_b, 0, {});
    check_true("invalid SWITCH_INIT counted", invalid.counter(kInvalidVector) >= 1);
    check_equal("invalid SWITCH_INIT fault", invalid.fault_cause(), kFaultInvalid);

    // a shoot-through last record is not applied again at the boundary
    RampOptions plain;
    plain.retry_on_first = false;
    SourceGenerator sources_c;
    Lane shorted = load(ramp_network(plain), sources_c);
    shorted.write(reg::kControl, 1);
    StepResult cut = run_window(shorted, sources_c, 0,
                                {{10, 0x01, false}, {20, 0x02, false}, {140, 0x00, false}, {149, 0x03, true}});
    check_equal("shoot-through window cut", cut.cut, kCutByFourth);
    check_equal("shoot-through counted once", shorted.counter(kShootThrough), 0);
    check_equal("boundary keeps the vector", cut.vector & 0x018, 0x010);
}

void test_run_at_token()
{
    SourceGenerator sources;
    Lane lane = load(ramp_network(), sources);
    check_true("halted lane ignores a token", !lane.push(encode_token(5), sources).has_value());
    lane.write(reg::kControl, 1);
    std::optional<StepResult> first = lane.push(encode_token(6), sources);
    check_true("first step after RUN", first.has_value() && first->window == 6);
    check_equal("run window", lane.run_window(), 6);
}

// ----------------------------------------------------------------------------
// Two-state network against double precision
// ----------------------------------------------------------------------------
void test_two_state()
{
    // columns x0, x1, u, du: a sine source drives the G0 and G1 columns
    const double m[2][4] = {{-0.01, 0.05, 0.02, 0.4}, {-0.03, -0.002, 0.0, 0.25}};
    const double c_out[4] = {0.5, -0.25, 0.1, 0.0};
    TestNetwork net;
    net.states = 2;
    net.sources = 1;
    net.state = {0.4, -0.2};
    net.source[0].mode = 2;
    net.source[0].amplitude = fixed36(0.3);
    net.source[0].frequency = 4294967u * 2;
    TestSet set;
    set.state[0] = {m[0][0], m[0][1], m[0][2], m[0][3]};
    set.state[1] = {m[1][0], m[1][1], m[1][2], m[1][3]};
    set.output[0] = {c_out[0], c_out[1], c_out[2], c_out[3]};
    set.output_change[0] = {c_out[0] * m[0][0] + c_out[1] * m[1][0], c_out[0] * m[0][1] + c_out[1] * m[1][1],
                            c_out[0] * m[0][2] + c_out[1] * m[1][2], c_out[0] * m[0][3] + c_out[1] * m[1][3]};
    net.sets.push_back(set);
    net.table[0] = 0;
    SourceGenerator sources;
    Lane lane = load(net, sources);
    lane.write(reg::kControl, 1);

    double x[2] = {double(fixed36(0.4)), double(fixed36(-0.2))};
    double du_seen = 0;
    for (int window = 0; window < 6; ++window) {
        StepResult step = run_window(lane, sources, uint16_t(window), {});
        double u = double(sources.value(0, window));
        double du = double(sources.value(0, window + 1)) - u;
        du_seen = std::max(du_seen, std::fabs(du));
        double out = c_out[0] * x[0] + c_out[1] * x[1] + c_out[2] * u;
        double next[2];
        for (int i = 0; i < 2; ++i) next[i] = x[i] + m[i][0] * x[0] + m[i][1] * x[1] + m[i][2] * u + m[i][3] * du;
        double dout = c_out[0] * (next[0] - x[0]) + c_out[1] * (next[1] - x[1]);
        // Operand rounding to 18 bits limits each row to 2^17 LSBs times its coefficient sum.
        const double half = std::ldexp(1, 17);
        double bound_out = half * (0.85 + std::fabs(set.output_change[0][0]) + std::fabs(set.output_change[0][1]) +
                                   std::fabs(set.output_change[0][2])) + 64;
        check_near("two-state x0 window " + std::to_string(window), double(step.state[0]), next[0], 0.09 * half + 64);
        check_near("two-state x1 window " + std::to_string(window), double(step.state[1]), next[1], 0.04 * half + 64);
        check_near("two-state out window " + std::to_string(window), double(step.output[0]), out + dout, bound_out);
        x[0] = double(step.state[0]);
        x[1] = double(step.state[1]);
    }

    // the du column matters: an unscaled 18-bit operand would lose it
    check_true("source change is a few thousandths", du_seen > std::ldexp(1, 35) * 1e-3 && du_seen < std::ldexp(1, 35) * 1e-2);
    int64_t start[4] = {0}, change[4] = {int64_t(du_seen)};
    Segment with = lane.pass(0, 0, {0, 0}, 0, start, change);
    // The 2^8 operand leaves the coefficient quantization of the row and 2^9 LSBs of du. An unscaled
    // 18-bit operand would be off by up to 0.4 * 2^17.
    std::vector<double> row = {m[0][0], m[0][1], m[0][2], std::ldexp(m[0][3], -8)};
    double bound = std::ldexp(0.5, -(10 + row_shift(row, false))) * du_seen * 256 + m[0][3] * 512 + 2;
    check_near("du column through the 2^8 operand", double(with.dx[0]), m[0][3] * du_seen, bound);
    check_true("du bound is tighter than an unscaled operand", bound < 0.4 * 65536);
}

void test_extended_state()
{
    // A dominant column leaves the small ones a few bits of an 18-bit row, as in the charging sets of the
    // diode bridge. The extended form carries them to 2^-21 of full scale.
    const std::vector<double> row = {-1.5e-4, -4.997072e-3, 4.999623e-3, 0.0};
    TestNetwork net;
    net.states = 2;
    net.sources = 1;
    TestSet set;
    set.state[0] = row;
    set.state[1] = {0.0, 0.0, 0.0, 0.0};
    net.sets.push_back(set);
    net.table[0] = 0;
    SourceGenerator sources;
    Lane plain = load(net, sources);
    Lane extended(lane_costs(false, false, true));
    load_image(net.image(), extended, sources);

    int shift = row_shift(row, true);
    std::vector<int32_t> main, extension;
    fresh_coefficients(row, shift, main, extension);
    auto coefficient = [&](Lane& lane, int p, int address, uint32_t word) {
        lane.write(reg::kCoefficient + 4 * (p * kMemoryWords + address), word & 0x3FFFF);
    };
    for (Lane* lane : {&plain, &extended}) {
        for (int j = 0; j < 4; ++j) {
            coefficient(*lane, 0, j, uint32_t(main[j]));
            coefficient(*lane, 0, kExtensionColumn + j, uint32_t(main[j]));
            coefficient(*lane, 1, kExtensionColumn + j, uint32_t(extension[j]));
        }
        coefficient(*lane, 0, 31, descriptor(kRoleState, 0, shift) | kExtensionFlag);
    }
    check_true("extended image decodes", extended.image_problems().empty());

    // 300 V of 500 V on both voltage columns, 10 A of 100 A
    std::array<int64_t, kMaxStates> x{};
    x[0] = lsb(0.1);
    x[1] = lsb(0.6);
    int64_t start[kSources] = {lsb(0.6)}, change[kSources] = {0};
    double exact = row[0] * double(x[0]) + row[1] * double(x[1]) + row[2] * double(start[0]);
    double extended_error = std::fabs(double(extended.pass(0, 0, x, 0, start, change).dx[0]) - exact);
    double plain_error = std::fabs(double(plain.pass(0, 0, x, 0, start, change).dx[0]) - exact);
    check_near("extended state row within 2^-21", extended_error / 16384.0, 0, 1);
    check_true("plain state row off by more than 2^-21", plain_error > 16384.0);
    check_true("extended state row ten times closer", extended_error * 10 < plain_error);

    int64_t v[32] = {x[0], x[1], start[0], 0};
    check_equal("extended state row is the fresh form", extended.pass(0, 0, x, 0, start, change).dx[0],
                row_fresh(main.data(), main.data(), extension.data(), v, 4, shift));
}

}  // namespace

int main(int argc, char** argv)
{
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "--perturb") == 0) perturb = true;
        if (std::strcmp(argv[i], "--write-case") == 0 && i + 2 < argc) {
            write_swing_case(argv[i + 1], std::atoi(argv[i + 2]));
            return 0;
        }
    }

    test_helpers();
    test_operands();
    test_rows();
    test_fresh_rows();
    test_parabola();
    test_division();
    test_ties();
    test_band();
    test_sine();
    test_sampler();
    test_dac();
    test_registers();
    test_hints();
    test_crossing_hints();
    test_three_events_and_retry();
    test_curvature();
    test_fourth_event();
    test_retry_limit();
    test_invalid_and_shoot_through();
    test_cycle_cut();
    test_late_start();
    test_lane_variants();
    test_scripted_steps();
    test_run_at_token();
    test_fallback_finish();
    test_two_state();
    test_extended_state();

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
