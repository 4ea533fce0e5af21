// ============================================================================
// sim_kernel.h  Event queue around the Verilated top level
// ============================================================================

#pragma once

#include <cstdint>
#include <functional>
#include <queue>
#include <vector>

#include "verilated.h"
#include "Vgrassbird_top.h"

constexpr uint64_t PS = 1;
constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000000;
constexpr uint64_t MS = 1000000000;

class Kernel {
public:
    Kernel(VerilatedContext* context, Vgrassbird_top* top) : context_(context), top_(top) {}

    Vgrassbird_top* top() { return top_; }
    uint64_t now() const { return context_->time(); }

    void at(uint64_t time, std::function<void()> action) {
        queue_.push(Event{time < now() ? now() : time, order_++, std::move(action)});
    }
    void after(uint64_t delay, std::function<void()> action) { at(now() + delay, std::move(action)); }

    // monitors run after every evaluation and may change inputs; the kernel
    // evaluates again until no monitor asks for it
    void watch(std::function<bool()> monitor) { monitors_.push_back(std::move(monitor)); }

    void settle() {
        for (int pass = 0; pass < 8; ++pass) {
            top_->eval();
            bool again = false;
            for (auto& monitor : monitors_) again |= monitor();
            if (!again) return;
        }
    }

    void step() {
        uint64_t next = UINT64_MAX;
        if (top_->eventsPending()) next = top_->nextTimeSlot();
        if (!queue_.empty() && queue_.top().time < next) next = queue_.top().time;
        if (next == UINT64_MAX) return;
        context_->time(next);
        while (!queue_.empty() && queue_.top().time == next) {
            Event event = queue_.top();
            queue_.pop();
            event.action();
        }
        settle();
    }

    void run_for(uint64_t duration) {
        uint64_t end = now() + duration;
        at(end, [] {});
        while (now() < end) step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout) {
        uint64_t end = now() + timeout;
        at(end, [] {});
        while (!done()) {
            if (now() >= end) return false;
            step();
        }
        return true;
    }

private:
    struct Event {
        uint64_t time;
        uint64_t order;
        std::function<void()> action;
        bool operator<(const Event& other) const {
            return time != other.time ? time > other.time : order > other.order;
        }
    };

    VerilatedContext* context_;
    Vgrassbird_top* top_;
    std::priority_queue<Event> queue_;
    std::vector<std::function<bool()>> monitors_;
    uint64_t order_ = 0;
};
