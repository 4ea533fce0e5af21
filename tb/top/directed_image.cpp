// ============================================================================
// directed_image.cpp  Small coefficient images for directed lane tests
// ============================================================================

#include "directed_image.h"

#include "bench.h"

namespace {

constexpr int MULTIPLIERS = 24;
constexpr int SETS = 2;
constexpr uint32_t ROLE_STATE = 1;
constexpr uint32_t ROLE_KROW = 2;
constexpr uint32_t ROLE_OUT = 6;
constexpr uint32_t ROLE_KOUT = 7;
constexpr uint32_t ROLE_CURV = 8;

uint32_t descriptor(uint32_t role, uint32_t index, uint32_t shift) {
    return (role << 14) | (index << 10) | (shift << 5);
}

}  // namespace

std::vector<ImageWrite> make_switch_image(int lane, const SwitchImage& settings) {
    std::vector<ImageWrite> image;
    auto lane_write = [&](uint32_t offset, uint32_t data) { image.push_back({address::lane(lane, offset), data}); };
    auto source_write = [&](uint32_t offset, uint32_t data) { image.push_back({address::source(lane, offset), data}); };

    // shape: w = n + 2m, one batch
    const uint32_t states = static_cast<uint32_t>(settings.states);
    const uint32_t sources = static_cast<uint32_t>(settings.sources);
    uint32_t shape = states | (sources << 4) | ((states + 2 * sources) << 8) | (0 << 14) |
                     (static_cast<uint32_t>(settings.retry_limit) << 16) |
                     (static_cast<uint32_t>(settings.monitor_quads & 7) << 20) |
                     (static_cast<uint32_t>(settings.cycle_budget) << 24);
    lane_write(0x000008, shape);
    lane_write(0x00000C, 0);
    lane_write(0x000018, 0x1);
    lane_write(0x00001C, 0xFFFFFFF0);
    for (int t = 0; t < 12; ++t) lane_write(0x000040 + 4 * t, 0);
    lane_write(0x000010, 0);
    lane_write(0x010000, 0);
    lane_write(0x010004, 0);

    // source 0 constant, the others zero
    for (int j = 0; j < 4; ++j) {
        uint32_t base = 0x20 * j;
        uint64_t level = j == 0 ? static_cast<uint64_t>(settings.source_level) & 0xFFFFFFFFFull : 0;
        source_write(base + 0x00, j == 0 ? 1 : 0);
        source_write(base + 0x04, static_cast<uint32_t>(level));
        source_write(base + 0x08, static_cast<uint32_t>(level >> 32));
        source_write(base + 0x0C, 0);
        source_write(base + 0x10, 0);
        source_write(base + 0x14, 0);
        source_write(base + 0x18, 0);
    }

    // topology: vector 0 is set 0, vector 1 is set 1
    for (int entry = 0; entry < 4096; ++entry) {
        uint32_t value = 0;
        if (entry == 0) value = 0x20;
        if (entry == 1 && settings.second_vector_valid) value = 0x21;
        lane_write(0x200000 + 4 * entry, value);
    }

    // state quad, then the output quads of outputs 0 and 1, 2 and 3
    for (int p = 0; p < MULTIPLIERS; ++p) {
        for (int set = 0; set < SETS; ++set) {
            for (int column = 0; column < 32; ++column) {
                uint32_t value = 0;
                if (column == 31) {
                    if (p == 0) value = descriptor(ROLE_STATE, 0, 0);
                    else if (p == 1) value = descriptor(ROLE_CURV, 0, 0);
                    else if (p >= 4 && p < 12) {
                        int output = ((p - 4) / 4) * 2 + ((p - 4) % 4) / 2;
                        bool change = (p - 4) % 2 == 1;
                        value = descriptor(change ? ROLE_KOUT : ROLE_OUT, static_cast<uint32_t>(output), 6);
                    } else if (p >= 12 && p < 12 + 4 * settings.monitor_quads) {
                        // KROW, CHI, CLO and CEXT of monitors 1 to 3, whose rows are zero
                        value = descriptor(ROLE_KROW + static_cast<uint32_t>(p % 4),
                                           static_cast<uint32_t>(p / 4 - 2), 0);
                    }
                } else if (column == 1) {
                    // u[0] scaled by 2**16 at shift 6 passes through unchanged
                    if (p == 4 && set == 1) value = 0x10000;
                    if (p == 6) value = 0x10000;
                }
                lane_write(0x100000 + 4 * static_cast<uint32_t>(p * 1024 + set * 32 + column), value);
            }
        }
    }
    return image;
}
