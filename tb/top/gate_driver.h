// ============================================================================
// gate_driver.h  Gate input driver and sample time base
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "sim_kernel.h"

// Sample instants of the sampler, from one calibrated edge. Global sample j
// of a case is taken by the sample clock rising edge at sample_time(j).
struct SampleTimeBase {
    bool     known = false;
    uint64_t reference_edge = 0;   // an edge of the sample clock, in ps
    int64_t  reference_sample = 0; // its global sample number, window * 150 + index
    uint64_t sample_time(int64_t sample) const;
    int64_t  sample_at(uint64_t time) const;     // first sample taken at or after time
};

constexpr double SAMPLE_PERIOD_PS = 20000.0 / 3.0;

struct GateChange {
    uint64_t time_ps;
    uint8_t  vector;
};

std::vector<GateChange> read_gates(const std::string& path, std::string& error);
bool write_gates(const std::string& path, const std::vector<GateChange>& changes);

// global sample that first sees an edge at t_ps of a case
inline int64_t case_sample(uint64_t time_ps) { return static_cast<int64_t>((3 * time_ps + 19999) / 20000); }

class GateDriver {
public:
    explicit GateDriver(Kernel& kernel) : kernel_(kernel) {}

    void set(int lane, uint8_t vector);
    void set_at(uint64_t time, int lane, uint8_t vector);
    uint8_t lane_vector(int lane) const { return static_cast<uint8_t>(vector_ >> (8 * lane)); }

    // Every change of the case is driven half a sample period before the
    // sample clock edge that must first see it, so setup and hold are equal.
    void play(int lane, const std::vector<GateChange>& changes, const SampleTimeBase& base,
              int64_t window_zero);

    uint64_t changes_driven = 0;

private:
    Kernel& kernel_;
    uint64_t vector_ = 0;
};
