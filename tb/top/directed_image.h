// ============================================================================
// directed_image.h  Small coefficient images for directed lane tests
// ============================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "host_model.h"

// One transistor on gate 0 selects set 1, whose output 0 equals source 0;
// set 0 gives output 0 of zero. Output 1 equals source 0 in both sets. The
// source sits at full scale, so the DAC word of output 0 steps from 0x8000
// to 0xFFFF at a gain of 1.0.
struct SwitchImage {
    int     retry_limit = 3;
    int     cycle_budget = 80;
    int     monitor_quads = 0;   // 0 to 3
    int     states = 1;          // 1 to 4, states 1 to 3 without rows
    int     sources = 1;         // 1 to 4, sources 1 to 3 at zero
    int64_t source_level = (int64_t(1) << 35) - 1;
    bool    second_vector_valid = true;
};

std::vector<ImageWrite> make_switch_image(int lane, const SwitchImage& settings);
