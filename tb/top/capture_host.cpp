// ============================================================================
// capture_host.cpp  Capture registers, block checks and reference words
// ============================================================================

#include "capture_host.h"

#include <algorithm>
#include <climits>

namespace {

int64_t sign36(int64_t value) {
    uint64_t bits = static_cast<uint64_t>(value) & ((1ull << 36) - 1);
    return static_cast<int64_t>(bits ^ (1ull << 35)) - (1ll << 35);
}

}  // namespace

uint16_t channel_word(int64_t value, const Channel& channel) {
    if (channel.bit_field) {
        uint64_t bits = static_cast<uint64_t>(value) & ((1ull << 36) - 1);
        return static_cast<uint16_t>(bits >> std::min(channel.amount, 35));
    }
    int64_t shifted = sign36(value) >> std::min(channel.amount, 20);
    return static_cast<uint16_t>(std::clamp<int64_t>(shifted, -32768, 32767));
}

// ----------------------------------------------------------------------------
// Host overwrite check, the rule of the capture memory interface
// ----------------------------------------------------------------------------
std::string check_block(uint16_t header_record, uint16_t trailer_record, uint64_t first, uint64_t units,
                        uint64_t known, uint64_t trailer_count, uint64_t ring) {
    if (units < 1) return "no units asked for";
    if ((first % ring) + units > ring) return "block runs past the end of capture memory";
    if (header_record != trailer_record) return "record number changed during the block";
    if (first + units > known) return "block asks for units not known to be written";
    if (trailer_count < known) return "trailer count below the count read before the block";

    // unit u is overwritten once the count passes u + ring
    if (trailer_count > first + ring)
        return "unit " + std::to_string(first) + " overwritten, count " + std::to_string(trailer_count) +
               " passes " + std::to_string(first + ring);
    return "";
}

// ----------------------------------------------------------------------------
// Host side of capture
// ----------------------------------------------------------------------------
bool CaptureHost::write(uint32_t address, uint32_t data) {
    Transaction t = bench_.host->write(address, data);
    return t.answered && t.status == status::OK;
}

std::optional<uint32_t> CaptureHost::read(uint32_t address) {
    Transaction t = bench_.host->read(address);
    if (!t.answered || t.status != status::OK) return std::nullopt;
    return t.data;
}

// A WRITE_COUNT read holds bits 47:32 for the WRITE_COUNT_H read after it.
std::optional<uint64_t> CaptureHost::write_count() {
    auto low = read(capture_register::WRITE_COUNT);
    auto high = read(capture_register::WRITE_COUNT_H);
    if (!low || !high) return std::nullopt;
    return static_cast<uint64_t>(*high & 0xFFFF) << 32 | *low;
}

std::optional<uint32_t> CaptureHost::status() { return read(capture_register::STATUS); }

bool CaptureHost::wait_status(const std::function<bool(uint32_t)>& done, uint64_t timeout, uint32_t* last) {
    uint64_t end = bench_.kernel->now() + timeout;
    for (;;) {
        auto value = status();
        if (value && last) *last = *value;
        if (value && done(*value)) return true;
        if (bench_.kernel->now() >= end) return false;
        bench_.kernel->run_for(2 * US);
    }
}

bool CaptureHost::load_channels(const std::vector<Channel>& channels) {
    bool ok = true;
    for (size_t c = 0; c < channels.size(); ++c)
        ok &= write(capture_register::channel(static_cast<int>(c)), channels[c].setting());
    return ok;
}

CapturedBlock CaptureHost::read_block(const std::string& name, uint64_t first, uint32_t units, uint64_t known) {
    CapturedBlock block;
    block.name = name;
    block.first = first;
    block.units = units;
    block.known = known;
    uint32_t address = CAPTURE_MEMORY + static_cast<uint32_t>((first % RING_UNITS) * 16);
    block.reply = bench_.host->read_block(address, units, block.transaction);
    block.received = bench_.kernel->now();
    if (!block.reply.error.empty()) block.rejected = block.reply.error;
    else
        block.rejected = check_block(block.reply.record, block.reply.trailer_record, first, units, known,
                                     block.reply.count);
    return block;
}

uint16_t block_word(const CapturedBlock& block, size_t step, int channel) {
    size_t offset = step * 64 + 2 * static_cast<size_t>(channel);
    if (offset + 1 >= block.reply.data.size()) return 0;
    return static_cast<uint16_t>(block.reply.data[offset] << 8 | block.reply.data[offset + 1]);
}

// ----------------------------------------------------------------------------
// Reference words
// ----------------------------------------------------------------------------
// A halted lane keeps the values of its last step, and a lane that has not
// run reads zero.
std::optional<int64_t> CaptureReference::quantity(const LaneRun& run, int number, int64_t step) const {
    const ExpectedLane* expected = bench_.expected[run.lane].get();
    if (!expected) return std::nullopt;
    const auto& steps = expected->steps;
    if (step < 0) return 0;
    if (steps.empty()) return std::nullopt;
    size_t k = static_cast<size_t>(std::min<int64_t>(step, static_cast<int64_t>(steps.size()) - 1));
    const auto& result = steps[k];
    if (number >= 0 && number < grassbird::kMaxStates) return result.state[number];
    if (number >= 28 && number <= 31) return result.output[number - 28];
    if (number == 34) return (run.first_window + static_cast<int64_t>(k)) & 0xFFFF;
    if (number == 32) {
        // gate vector: the last record kept up to the end of this window,
        // applied or not, zero before the first one
        uint8_t gates = 0;
        for (size_t w = 0; w <= k && w < expected->records.size(); ++w)
            if (!expected->records[w].empty()) gates = expected->records[w].back().gates;
        return static_cast<int64_t>(result.vector & 0xFFF) | static_cast<int64_t>(gates) << 12 |
               static_cast<int64_t>(result.set & 0x1F) << 20;
    }
    if (number == 33) return std::nullopt;
    return 0;
}

std::optional<std::vector<uint16_t>> CaptureReference::step_words(uint16_t window, std::string& why) const {
    return step_words_at(bench_.unwrap_window(window), why);
}

std::optional<std::vector<uint16_t>> CaptureReference::step_words_at(int64_t global_window, std::string& why) const {
    std::vector<uint16_t> words(channels_.size(), 0);
    for (size_t c = 0; c < channels_.size(); ++c) {
        const Channel& channel = channels_[c];
        if (channel.lane > 5) continue;
        const LaneRun* run = nullptr;
        for (auto* candidate : runs_)
            if (candidate->lane == channel.lane) run = candidate;
        if (!run) continue;
        int64_t step = global_window - run->first_window;
        if (step_of) {
            auto held = step_of(channel.lane, global_window);
            if (!held) {
                why = "no snapshot of lane " + std::to_string(channel.lane) + " for window " +
                      std::to_string(global_window);
                return std::nullopt;
            }
            step = *held;
        }
        if (halted) {
            auto held = held_step_.find(channel.lane);
            step = held == held_step_.end() ? INT64_MAX : held->second;
        }
        auto value = quantity(*run, channel.quantity, step);
        if (!value) {
            why = "no reference for lane " + std::to_string(channel.lane) + " quantity " +
                  std::to_string(channel.quantity) + " in step " + std::to_string(step);
            return std::nullopt;
        }
        words[c] = channel_word(*value, channel);
    }
    return words;
}

std::string CaptureReference::compare(const CapturedBlock& block, int& steps, int& words, int* step_of_first) const {
    steps = 0;
    words = 0;
    if (block.first % 4 || block.units % 4) return "block not on step boundaries";
    if (block.reply.data.size() != 16ull * block.units) return "no data";
    size_t count = block.units / 4;

    // A halted lane holds its last committed step, which its window word
    // names. The halt can cut the commit of the last step that STEPS counts.
    held_step_.clear();
    for (int c = 0; c < CHANNELS && halted; ++c) {
        const Channel& channel = channels_[c];
        if (channel.quantity != 34 || !channel.bit_field || channel.amount != 0) continue;
        for (auto* run : runs_) {
            const ExpectedLane* expected = bench_.expected[run->lane].get();
            if (run->lane != channel.lane || !expected) continue;
            int64_t last = static_cast<int64_t>(expected->steps.size()) - 1;
            uint16_t held = block_word(block, 0, c);
            int64_t step = (unwrap_at_arrival ? bench_.unwrap_window(held, block.received)
                                              : bench_.unwrap_window(held)) - run->first_window;
            if (step != last && step != last - 1)
                return "lane " + std::to_string(run->lane) + " holds step " + std::to_string(step) + " after its halt, " +
                       "its last step is " + std::to_string(last);
            held_step_[run->lane] = step;
        }
    }
    for (size_t s = 0; s < count; ++s) {
        uint16_t window = block_word(block, s, 0);
        int64_t global = unwrap_at_arrival ? bench_.unwrap_window(window, block.received)
                                           : bench_.unwrap_window(window);
        if (s == 0 && step_of_first) {
            const LaneRun* run = runs_.empty() ? nullptr : runs_.front();
            *step_of_first = run ? static_cast<int>(global - run->first_window) : -1;
        }
        if (!halted && s > 0 && window != static_cast<uint16_t>(block_word(block, s - 1, 0) + 1))
            return "step " + std::to_string(block.first / 4 + s) + ": window " + std::to_string(window) +
                   " does not follow window " + std::to_string(block_word(block, s - 1, 0));
        std::string why;
        auto want = step_words_at(global, why);
        if (!want) return "step " + std::to_string(block.first / 4 + s) + ": " + why;
        for (int c = 0; c < CHANNELS; ++c) {
            uint16_t got = block_word(block, s, c);
            if (got != (*want)[c]) {
                const Channel& channel = channels_[c];
                return "step " + std::to_string(block.first / 4 + s) + " (window " + std::to_string(window) +
                       ") channel " + std::to_string(c) + " (lane " + std::to_string(channel.lane) + " quantity " +
                       std::to_string(channel.quantity) + "): " + hex(got, 4) + ", expected " + hex((*want)[c], 4);
            }
            ++words;
        }
        ++steps;
    }
    return "";
}

std::string CaptureReference::held_summary() const {
    std::string text;
    for (auto& entry : held_step_) {
        const ExpectedLane* expected = bench_.expected[entry.first].get();
        int64_t last = expected ? static_cast<int64_t>(expected->steps.size()) - 1 : -1;
        text += std::string(text.empty() ? "" : ", ") + "lane " + std::to_string(entry.first) + " holds " +
                (entry.second == last ? "its last step" : "the step before its last");
    }
    return text;
}
