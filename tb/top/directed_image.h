// ============================================================================
// directed_image.h  Small coefficient images for directed lane tests
// ============================================================================

#pragma once

#include <cstdint>
#include <vector>

#include "host_model.h"

// One transistor on gate 0 selects set 1, whose output 0 equals source 0;
// set 0 gives output 0 of zero. Output 1 equals source 0 in both sets.
struct SwitchImage {
    int     retry_limit = 3;
    int     cycle_budget = 80;
    int64_t source_level = int64_t(1) << 33;
    bool    second_vector_valid = true;
};

std::vector<ImageWrite> make_switch_image(int lane, const SwitchImage& settings);
