// ============================================================================
// tests_reset.cpp  Reset of one clock domain in mid-traffic
// ============================================================================

#include <algorithm>
#include <cstdio>

#include "crc16.h"
#include "directed_image.h"
#include "lane_run.h"
#include "tests.h"

namespace {

constexpr int SWITCH_LANE = 3;
constexpr int CALIBRATION_LANE = 5;
const uint32_t DOMAIN_RESET = address::system(system_register::DOMAIN_RESET);

std::string outcome(const Transaction& t) {
    if (!t.answered) return "no reply after " + std::to_string(t.attempts) + " attempts";
    return std::string(status::name(t.status)) + " " + hex(t.data);
}

// Two frames handed to the bridge at once, so the second is executed in the
// first cycles the decoder can take it after the first.
std::pair<Transaction, Transaction> back_to_back(Bench& bench, Request first, Request second) {
    first.sequence = bench.host->next_sequence++;
    second.sequence = bench.host->next_sequence++;
    auto bytes = encode_request(first);
    auto more = encode_request(second);
    bytes.insert(bytes.end(), more.begin(), more.end());
    ReplyParser first_parser(first.sequence, first.command), second_parser(second.sequence, second.command);
    bool first_done = false, second_done = false;
    bench.bridge->host_send(bytes);
    bench.kernel->run_until([&] {
        while (!bench.bridge->received.empty()) {
            uint8_t byte = bench.bridge->received.front();
            bench.bridge->received.pop_front();
            first_done = first_parser.feed(byte) || first_done;
            second_done = second_parser.feed(byte) || second_done;
        }
        return first_done && second_done;
    }, 40 * US);
    auto convert = [](bool done, const ReplyParser& parser) {
        Transaction t;
        t.attempts = 1;
        if (done) {
            t.answered = true;
            t.status = parser.reply().status;
            t.data = parser.reply().word();
            t.raw = parser.reply().raw;
        }
        return t;
    };
    return {convert(first_done, first_parser), convert(second_done, second_parser)};
}

std::string load_gaps(const std::vector<LoadPulse>& loads, size_t from, size_t to) {
    for (size_t i = std::max<size_t>(from, 1); i < to && i < loads.size(); ++i)
        if (loads[i].time - loads[i - 1].time != 1 * US)
            return "load pulse interval " + std::to_string(loads[i].time - loads[i - 1].time) + " ps at " +
                   std::to_string(loads[i].time / 1e6) + " us";
    return "";
}

// PLL B out of lock for `hold`, then back in lock; returns false when the
// PLL model has no lock control or does not lock again
bool mem_reset(Bench& bench, uint64_t hold) {
    bench.dac->cut_allowed_until = bench.kernel->now() + 100 * NS;
    if (!bench.pll_unlock("pll_b", true)) return false;
    bench.kernel->run_for(hold);
    bench.pll_unlock("pll_b", false);
    return bench.kernel->run_until([&] { return bench.pll_locked("pll_b") == 1; }, 20 * US);
}

bool start_switch_lane(Bench& bench, LaneRun& run, const std::string& name) {
    run = LaneRun();
    run.name = name;
    run.lane = SWITCH_LANE;
    run.image = make_switch_image(SWITCH_LANE, SwitchImage());
    run.changes = {{0, 0x00}};
    return load_lane(bench, run) && start_lane(bench, run);
}

// gate 0 of the switch lane toggles in sample 0 of a few windows; returns
// the worst edge to load pulse time, or a negative value
double measure_latency(Bench& bench, int toggles, std::string& detail, double& best) {
    const int channel = 4 * SWITCH_LANE;
    double worst = 0;
    best = 1e9;
    uint8_t vector = bench.gates->lane_vector(SWITCH_LANE);
    for (int i = 0; i < toggles; ++i) {
        int64_t window = bench.time_base.sample_at(bench.kernel->now()) / 150 + 2;
        int64_t sample = window * 150;
        uint64_t earliest = bench.time_base.sample_time(sample - 1) + 1;
        vector ^= 0x01;
        bench.gates->set_at(bench.time_base.sample_time(sample) - static_cast<uint64_t>(SAMPLE_PERIOD_PS / 2),
                            SWITCH_LANE, vector);
        uint16_t want = (vector & 1) ? 0xFFFF : 0x8000;
        size_t seen = bench.dac->loads.size();
        bool shown = bench.kernel->run_until([&] {
            for (size_t k = seen; k < bench.dac->loads.size(); ++k)
                if (bench.dac->loads[k].time > earliest && bench.dac->loads[k].words[channel] == want) return true;
            return false;
        }, static_cast<uint64_t>(bench.time_base.sample_time(sample) - bench.kernel->now()) + 6 * US);
        if (!shown) {
            if (bench.options.verbose)
                for (size_t k = seen; k < bench.dac->loads.size(); ++k)
                    std::printf("load %.3f us word %04x gate %02x edge %.3f\n", bench.dac->loads[k].time / 1e6,
                                bench.dac->loads[k].words[channel], bench.gates->lane_vector(SWITCH_LANE),
                                earliest / 1e6);
            detail = "edge in window " + std::to_string(window) + " never reached the DAC";
            return -1;
        }
        double latency = (static_cast<double>(bench.dac->loads.back().time) - static_cast<double>(earliest)) / 1e3;
        worst = std::max(worst, latency);
        best = std::min(best, latency);
        bench.kernel->run_for(2 * US);
    }
    return worst;
}

}  // namespace

void test_resets(const Options& options, Results& results) {
    Bench bench(options, results);
    if (!bench.power_up()) return;
    bench.dac->ignore_whole_after_cut = planted(options, "dac_reset");
    bench.host->open_session();
    if (!bench.calibrate(CALIBRATION_LANE)) return;

    LaneRun lane_run;
    if (!start_switch_lane(bench, lane_run, "reset.switch_lane")) return;
    bench.kernel->run_for(10 * US);
    const uint32_t steps_address = address::lane(SWITCH_LANE, lane_register::COUNTERS);
    const uint32_t lane_status = address::lane(SWITCH_LANE, lane_register::STATUS);

    // ------------------------------------------------------------------------
    // Sample domain
    // ------------------------------------------------------------------------
    {
        Transaction hold = bench.host->write(DOMAIN_RESET, 0x2);
        bench.kernel->run_for(2 * US);
        size_t loads_before = bench.dac->loads.size();
        Transaction steps_a = bench.host->read(steps_address);
        bench.kernel->run_for(5 * US);
        Transaction steps_b = bench.host->read(steps_address);
        Transaction system = bench.host->read(address::system(system_register::STATUS));
        size_t loads_during = bench.dac->loads.size() - loads_before;
        results.check(hold.answered && hold.status == status::OK && steps_a.answered && steps_b.answered &&
                      steps_a.status == status::OK && steps_b.data == steps_a.data, "reset.sample.lanes_held",
                      "STEPS " + outcome(steps_a) + " then " + outcome(steps_b));
        results.check(loads_during == 0, "reset.sample.load_pulse_held",
                      std::to_string(loads_during) + " load pulses while the sample domain was in reset");
        results.check(system.answered && (system.data & 0x08) && (system.data & 0x03) == 0x03,
                      "reset.sample.status_bits", "system STATUS " + hex(system.data));

        // release, with a gate edge in the first sample cycles after it
        uint64_t release_start = bench.kernel->now();
        size_t loads_after_release = bench.dac->loads.size() + 1;
        Transaction release = bench.host->write(DOMAIN_RESET, 0x0);
        uint8_t vector = bench.gates->lane_vector(SWITCH_LANE) ^ 0x01;
        bench.gates->set(SWITCH_LANE, vector);
        bench.kernel->run_for(5 * US);
        uint16_t want = (vector & 1) ? 0xFFFF : 0x8000;
        bool shown = !bench.dac->loads.empty() && bench.dac->loads.back().words[4 * SWITCH_LANE] == want &&
                     bench.dac->loads.back().time > release_start;
        results.check(release.answered && release.status == status::OK && shown, "reset.sample.first_edge_after",
                      shown ? "" : "gate edge at the release not shown at the DAC within 5 us");

        // the window count restarted: the time base is measured again
        bool calibrated = bench.calibrate(CALIBRATION_LANE);
        Transaction steps_c = bench.host->read(steps_address);
        Transaction fault = bench.host->read(lane_status);
        results.check(steps_c.answered && steps_c.data > steps_b.data && fault.answered && !(fault.data & 2),
                      "reset.sample.lanes_resume", "STEPS " + outcome(steps_c) + ", STATUS " + outcome(fault));
        if (calibrated) {
            std::string detail;
            double best = 0;
            double worst = measure_latency(bench, 6, detail, best);
            double limit = planted(options, "latency") ? 1000.0 : LATENCY_SIMULATED_NS;
            char text[128];
            std::snprintf(text, sizeof text, "6 edges in sample 0 to load pulse %.1f to %.1f ns, limit %.1f ns",
                          worst > 0 ? best : 0.0, worst, limit);
            results.check(worst > 0 && worst <= limit, "reset.sample.latency_after", detail.empty() ? text : detail);
        }
        std::string gaps = load_gaps(bench.dac->loads, loads_after_release, bench.dac->loads.size());
        results.check(gaps.empty() && bench.dac->loads.size() > loads_after_release + 10,
                      "reset.sample.load_pulse_phase_after", gaps);
        if (options.verbose)
            for (size_t k = loads_before; k < bench.dac->loads.size(); ++k)
                std::printf("load %.3f us word %04x\n", bench.dac->loads[k].time / 1e6,
                            bench.dac->loads[k].words[4 * SWITCH_LANE]);
    }

    // ------------------------------------------------------------------------
    // Mem domain, by a loss of lock of PLL B
    // ------------------------------------------------------------------------
    {
        bench.host->write(address::system(system_register::SCRATCH), 0x5C5C5C5C);

        // a READ whose reply is lost before the reset is executed again after it
        std::vector<uint8_t> lost;
        bench.host->reply_timeout = 30 * US;
        size_t published_before = bench.probes[SWITCH_LANE].published.size();
        size_t loads_before = bench.dac->loads.size();
        bool unlocked = false;
        bench.host->on_send = [&](int attempt) {
            if (attempt != 1) return;
            bench.kernel->run_until([&] { return bench.bridge->received.size() >= 9; }, 10 * US);
            lost.assign(bench.bridge->received.begin(), bench.bridge->received.end());
            bench.bridge->received.clear();
            bench.dac->cut_allowed_until = bench.kernel->now() + 100 * NS;
            unlocked = bench.pll_unlock("pll_b", true);
            bench.kernel->run_for(3 * US);
            bench.pll_unlock("pll_b", false);
        };
        bench.host->max_attempts = 10;
        Transaction across = bench.host->read(steps_address);
        bench.host->on_send = nullptr;
        bench.host->max_attempts = 6;
        bench.host->reply_timeout = 40 * US;
        results.check(unlocked, "reset.mem.pll_b_unlock", unlocked ? "" : "no force_unlock in the PLL B model");
        results.check(across.answered && across.status == status::OK && lost.size() == 9 && across.raw != lost,
                      "reset.mem.retry_executed_again", "first reply " + std::to_string(lost.size()) +
                      " bytes, retry " + outcome(across) + (across.raw == lost ? " equal to the saved reply" : ""));

        // solvers kept running, every window published
        auto& published = bench.probes[SWITCH_LANE].published;
        std::string gap;
        for (size_t i = std::max<size_t>(published_before, 1); i < published.size() && gap.empty(); ++i)
            if (static_cast<uint16_t>(published[i].window - published[i - 1].window) != 1)
                gap = "window " + std::to_string(published[i - 1].window) + " followed by " +
                      std::to_string(published[i].window);
        results.check(gap.empty() && published.size() > published_before + 10, "reset.mem.solvers_keep_running", gap);

        Transaction scratch = bench.host->read(address::system(system_register::SCRATCH));
        Transaction timeout = bench.host->read(address::system(system_register::FRAME_TIMEOUT));
        results.check(scratch.answered && scratch.data == 0 && timeout.data == 131072,
                      "reset.mem.registers_reset", "SCRATCH " + outcome(scratch) + ", FRAME_TIMEOUT " + outcome(timeout));
        bench.kernel->run_for(5 * US);
        std::string gaps = load_gaps(bench.dac->loads, bench.dac->loads.size() - 4, bench.dac->loads.size());
        results.check(bench.dac->loads.size() > loads_before && gaps.empty(), "reset.mem.load_pulse_resumes", gaps);
    }

    // ------------------------------------------------------------------------
    // Mem domain reset in the middle of a frame and of a load pulse
    // ------------------------------------------------------------------------
    // Frame cycle c starts c * 10 ns after chip select falls. Cycle 15 is in
    // the data bits and cycle 33 in the load pulse.
    {
        struct Cut {
            const char* name;
            uint64_t after_select;
            bool frame_cut;
        };
        const Cut cuts[] = {{"frame", 155 * NS, true}, {"load_pulse", 335 * NS, false}};
        const int lane_channel = 4 * SWITCH_LANE + 1;
        for (auto& cut : cuts) {
            std::string name = std::string("reset.mem.cut_") + cut.name;
            auto* top = bench.kernel->top();
            bench.kernel->run_until([&] { return top->dac_cs_n; }, 2 * US);
            bool framing = bench.kernel->run_until([&] { return !top->dac_cs_n; }, 2 * US);
            bench.kernel->run_for(cut.after_select);
            bool in_place = framing && (cut.frame_cut ? !top->dac_cs_n : (top->dac_cs_n && !top->dac_ldac_n));
            uint64_t cuts_before = bench.dac->cut_frames;
            uint64_t frames_before = bench.dac->frames;
            size_t loads_before = bench.dac->loads.size();
            bool relocked = mem_reset(bench, 1 * US);
            uint64_t cut_frames = bench.dac->cut_frames - cuts_before;
            results.check(in_place && relocked && cut_frames == (cut.frame_cut ? 1u : 0u), name + ".placed",
                          std::string(in_place ? "" : "reset missed its frame cycle, ") +
                          (relocked ? "" : "PLL B did not lock again, ") + std::to_string(cut_frames) +
                          " frames cut");

            // pins idle from the reset to the lock, then loads resume
            bench.kernel->run_for(50 * NS);
            size_t loads_in_reset = bench.dac->loads.size();
            bool idle = bench.dac->frames == frames_before + (cut.frame_cut ? 1 : 0) && loads_in_reset == loads_before;
            bench.kernel->run_for(6 * US);
            auto& loads = bench.dac->loads;
            std::string detail = load_gaps(loads, loads_in_reset + 1, loads.size());
            if (loads.size() < loads_in_reset + 4) detail = std::to_string(loads.size() - loads_in_reset) +
                                                            " load pulses within 6 us of the lock";

            // the first load after the reset carries the reset words or a
            // step committed since the release, the later ones the lane
            for (size_t k = loads_in_reset; k < loads.size() && detail.empty(); ++k) {
                const auto& words = loads[k].words;
                bool reset_words = std::all_of(words.begin(), words.end(), [](uint16_t w) { return w == 0x8000; });
                if (words[lane_channel] != 0xFFFF && !(k == loads_in_reset && reset_words))
                    detail = "load " + std::to_string(k - loads_in_reset + 1) + " after the reset, channel " +
                             std::to_string(lane_channel) + " " + hex(words[lane_channel], 4) +
                             ", expected 0xffff" + (k == loads_in_reset ? " or the reset words" : "");
            }
            results.check(idle && detail.empty(), name + ".dac_after",
                          idle ? detail : "frame or load pulse while the mem domain was in reset");
        }
    }

    // ------------------------------------------------------------------------
    // Usb domain, by a cable pull with a request waiting at the plug-in
    // ------------------------------------------------------------------------
    {
        bench.bridge->pull_cable(20 * US);
        bench.kernel->run_for(20 * US + 1);
        Transaction first = bench.host->write(address::system(system_register::SCRATCH), 0x0000F1F1);
        Transaction check = bench.host->read(address::system(system_register::SCRATCH));
        results.check(first.answered && first.status == status::OK && first.attempts == 1 && check.data == 0xF1F1,
                      "reset.usb.first_request_after", "write " + outcome(first) + " in " +
                      std::to_string(first.attempts) + " attempts, readback " + outcome(check));
        Transaction pulls = bench.host->read(address::system(system_register::CABLE_PULLS));
        results.check(pulls.answered && pulls.data >= 1, "reset.usb.cable_pull_counted", outcome(pulls));
    }

    // ------------------------------------------------------------------------
    // Solve domain
    // ------------------------------------------------------------------------
    {
        size_t loads_before = bench.dac->loads.size();
        uint16_t held_word = bench.dac->loads.empty() ? 0 : bench.dac->loads.back().words[4 * SWITCH_LANE];
        Transaction hold = bench.host->write(DOMAIN_RESET, 0x1);
        Transaction refused = bench.host->read(lane_status);
        Transaction source = bench.host->read(address::source(SWITCH_LANE, 0x00));
        Transaction system = bench.host->read(address::system(system_register::STATUS));
        results.check(hold.answered && refused.answered && refused.status == status::IN_RESET &&
                      source.status == status::IN_RESET, "reset.solve.access_refused",
                      "lane " + outcome(refused) + ", scenario " + outcome(source));
        results.check(system.answered && (system.data & 0x04), "reset.solve.status_bit", outcome(system));
        bench.kernel->run_for(5 * US);
        bool words_held = true;
        for (size_t i = loads_before; i < bench.dac->loads.size(); ++i)
            words_held &= bench.dac->loads[i].words[4 * SWITCH_LANE] == held_word;
        results.check(words_held && bench.dac->loads.size() > loads_before, "reset.solve.dac_keeps_words");

        // release and an access at once after it
        auto pair = back_to_back(bench, Request{0, command::WRITE, DOMAIN_RESET, 0x0},
                                 Request{0, command::READ, lane_status, 0});
        bool first_ok = pair.second.answered &&
                        (pair.second.status == status::IN_RESET ||
                         (pair.second.status == status::OK && pair.second.data == 0));
        results.check(pair.first.answered && pair.first.status == status::OK && first_ok,
                      "reset.solve.first_access_after", "release " + outcome(pair.first) + ", first access " +
                      outcome(pair.second));
        Transaction after = bench.host->read(lane_status);
        Transaction steps = bench.host->read(steps_address);
        results.check(after.answered && after.status == status::OK && after.data == 0 && steps.data == 0,
                      "reset.solve.lane_reset_state", "STATUS " + outcome(after) + ", STEPS " + outcome(steps));
        std::string gaps = load_gaps(bench.dac->loads, loads_before, bench.dac->loads.size());
        results.check(gaps.empty(), "reset.solve.load_pulse_undisturbed", gaps);

        // the lane takes a new image and runs again
        LaneRun again;
        bool restarted = start_switch_lane(bench, again, "reset.solve.reload");
        bench.kernel->run_for(5 * US);
        Transaction steps_after = bench.host->read(steps_address);
        results.check(restarted && steps_after.data > 0, "reset.solve.lane_runs_again", outcome(steps_after));
    }
    bridge_clean(bench, "resets");
}
