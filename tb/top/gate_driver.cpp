// ============================================================================
// gate_driver.cpp  Gate input driver and sample time base
// ============================================================================

#include "gate_driver.h"

#include <cmath>
#include <fstream>
#include <sstream>

uint64_t SampleTimeBase::sample_time(int64_t sample) const {
    double offset = static_cast<double>(sample - reference_sample) * SAMPLE_PERIOD_PS;
    return static_cast<uint64_t>(static_cast<double>(reference_edge) + std::llround(offset));
}

int64_t SampleTimeBase::sample_at(uint64_t time) const {
    double offset = (static_cast<double>(time) - static_cast<double>(reference_edge)) / SAMPLE_PERIOD_PS;
    return reference_sample + static_cast<int64_t>(std::ceil(offset - 1e-9));
}

std::vector<GateChange> read_gates(const std::string& path, std::string& error) {
    std::vector<GateChange> changes;
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return {};
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        uint64_t time = 0;
        std::string vector, extra;
        if (!(fields >> time >> vector) || vector.size() != 2 || (fields >> extra) ||
            vector.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos ||
            (!changes.empty() && time < changes.back().time_ps) || (changes.empty() && time != 0)) {
            error = path + ":" + std::to_string(number) + ": unparsed line '" + line + "'";
            return {};
        }
        changes.push_back({time, static_cast<uint8_t>(std::stoul(vector, nullptr, 16))});
    }
    if (changes.empty()) error = path + ": no lines";
    return changes;
}

bool write_gates(const std::string& path, const std::vector<GateChange>& changes) {
    std::ofstream file(path);
    char line[64];
    for (auto& change : changes) {
        std::snprintf(line, sizeof line, "%llu %02x\n", static_cast<unsigned long long>(change.time_ps),
                      change.vector);
        file << line;
    }
    return static_cast<bool>(file);
}

void GateDriver::set(int lane, uint8_t vector) {
    vector_ = (vector_ & ~(0xFFull << (8 * lane))) | (static_cast<uint64_t>(vector) << (8 * lane));
    kernel_.top()->gate_in = vector_;
    ++changes_driven;
}

void GateDriver::set_at(uint64_t time, int lane, uint8_t vector) {
    kernel_.at(time, [this, lane, vector] { set(lane, vector); });
}

void GateDriver::play(int lane, const std::vector<GateChange>& changes, const SampleTimeBase& base,
                      int64_t window_zero) {
    for (auto& change : changes) {
        int64_t sample = window_zero * 150 + case_sample(change.time_ps);
        uint64_t when = base.sample_time(sample) - static_cast<uint64_t>(SAMPLE_PERIOD_PS / 2);
        if (change.time_ps == 0) set(lane, change.vector);
        else set_at(when, lane, change.vector);
    }
}
