// ============================================================================
// dac_receiver.cpp  Model of the 24 serial DACs with shared load line
// ============================================================================

#include "dac_receiver.h"

#include <cstdio>

DacReceiver::DacReceiver(Kernel& kernel) : kernel_(kernel) {
    kernel_.watch([this] { return monitor(); });
}

void DacReceiver::error(const std::string& what) {
    if (!checking) return;
    char text[64];
    std::snprintf(text, sizeof text, "%.3f us: ", kernel_.now() / 1e6);
    if (errors.size() < 50) errors.push_back(text + what);
}

bool DacReceiver::monitor() {
    auto* top = kernel_.top();
    uint64_t now = kernel_.now();
    uint32_t data = top->dac_data;
    uint8_t clocks = top->dac_sclk;
    bool cs_n = top->dac_cs_n;
    bool ldac_n = top->dac_ldac_n;

    if (!started_) {
        started_ = true;
        data_ = data;
        clocks_ = clocks;
        cs_n_ = cs_n;
        ldac_n_ = ldac_n;
        return false;
    }

    // chip select opens a frame
    if (cs_n_ && !cs_n) {
        bits_.fill(0);
        shift_.fill(0);
    }

    // sampling edges shift in the data held before this evaluation
    for (int group = 0; group < 4; ++group) {
        bool before = (clocks_ >> group) & 1;
        bool after = (clocks >> group) & 1;
        bool sampling = rising_sample ? (!before && after) : (before && !after);
        if (!sampling || cs_n_) continue;
        sampled_[group] = now;
        for (int channel = group * GROUP; channel < (group + 1) * GROUP; ++channel) {
            bool bit = (data_ >> channel) & 1;
            if (((data ^ data_) >> channel) & 1)
                error("channel " + std::to_string(channel) + " data changed at its sampling edge");
            else if (now - data_changed_[channel] < setup)
                error("channel " + std::to_string(channel) + " setup " +
                      std::to_string(now - data_changed_[channel]) + " ps");
            shift_[channel] = (shift_[channel] << 1) | bit;
            ++bits_[channel];
        }
    }

    // data changes close after a sampling edge break hold
    for (int channel = 0; channel < CHANNELS; ++channel) {
        if (!(((data ^ data_) >> channel) & 1)) continue;
        data_changed_[channel] = now;
        uint64_t edge = sampled_[channel / GROUP];
        if (!cs_n_ && edge && now > edge && now - edge < hold)
            error("channel " + std::to_string(channel) + " hold " + std::to_string(now - edge) + " ps");
    }

    // chip select closes a frame of exactly 16 bits, or one cut by a mem reset
    if (!cs_n_ && cs_n) {
        ++frames;
        bool cut = false;
        for (int channel = 0; channel < CHANNELS; ++channel) cut |= bits_[channel] != 16;
        if (cut && now <= cut_allowed_until) {
            // worst DAC: the partial shift register is taken as a word
            ++cut_frames;
            for (int channel = 0; channel < CHANNELS; ++channel) {
                input[channel] = static_cast<uint16_t>(shift_[channel]);
                corrupt_[channel] = true;
            }
        } else if (cut) {
            for (int channel = 0; channel < CHANNELS; ++channel) {
                if (bits_[channel] != 16)
                    error("channel " + std::to_string(channel) + " frame of " + std::to_string(bits_[channel]) +
                          " bits");
                else
                    input[channel] = static_cast<uint16_t>(shift_[channel]);
            }
        } else if (ignore_whole_after_cut && corrupt_[0]) {
            ignore_whole_after_cut = false;
        } else {
            for (int channel = 0; channel < CHANNELS; ++channel) {
                input[channel] = static_cast<uint16_t>(shift_[channel]);
                corrupt_[channel] = false;
            }
        }
    }

    // the load line copies every input register to its output
    if (ldac_n_ && !ldac_n) {
        if (!cs_n) error("load pulse inside a frame");
        for (int channel = 0; channel < CHANNELS; ++channel)
            if (corrupt_[channel]) {
                error("load pulse copies channel " + std::to_string(channel) +
                      " from a cut frame before a whole frame rewrote it");
                break;
            }
        output = input;
        loads.push_back(LoadPulse{now, output});
    }

    data_ = data;
    clocks_ = clocks;
    cs_n_ = cs_n;
    ldac_n_ = ldac_n;
    return false;
}
