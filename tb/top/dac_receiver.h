// ============================================================================
// dac_receiver.h  Model of the 24 serial DACs with shared load line
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "sim_kernel.h"

struct LoadPulse {
    uint64_t time;
    std::array<uint16_t, 24> words;
};

class DacReceiver {
public:
    static constexpr int CHANNELS = 24;
    static constexpr int GROUP = 6;

    explicit DacReceiver(Kernel& kernel);

    bool     rising_sample = true;   // data shifted in on this serial clock edge
    uint64_t setup = 3 * NS;
    uint64_t hold = 3 * NS;

    std::vector<LoadPulse> loads;
    std::array<uint16_t, CHANNELS> input{};
    std::array<uint16_t, CHANNELS> output{};
    bool checking = false;   // from the end of power-up on
    std::vector<std::string> errors;
    uint64_t frames = 0;

    // A mem reset may cut the frame in progress short. The bench names the
    // latest time at which such a frame can end, and a cut frame leaves every
    // input register corrupt until a whole frame rewrites it. The load line
    // must never copy a corrupt input register.
    uint64_t cut_allowed_until = 0;
    uint64_t cut_frames = 0;
    bool ignore_whole_after_cut = false;   // planted: a design that loads without rewriting

private:
    bool monitor();
    void error(const std::string& what);

    Kernel& kernel_;
    bool     started_ = false;
    uint32_t data_ = 0;
    uint8_t  clocks_ = 0;
    bool     cs_n_ = true;
    bool     ldac_n_ = true;
    std::array<uint64_t, CHANNELS> data_changed_{};
    std::array<uint64_t, 4> sampled_{};
    std::array<uint32_t, CHANNELS> shift_{};
    std::array<int, CHANNELS> bits_{};
    std::array<bool, CHANNELS> corrupt_{};
};
