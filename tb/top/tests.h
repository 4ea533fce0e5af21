// ============================================================================
// tests.h  Top-level test groups
// ============================================================================

#pragma once

#include "bench.h"

using TestFunction = void (*)(const Options&, Results&);

void test_unit(const Options& options, Results& results);
void test_link(const Options& options, Results& results);
void test_link_faults(const Options& options, Results& results);
void test_cable(const Options& options, Results& results);
void test_drift(const Options& options, Results& results);
void test_cases(const Options& options, Results& results);
void test_latency(const Options& options, Results& results);
void test_directed(const Options& options, Results& results);
void test_reload(const Options& options, Results& results);
void test_resets(const Options& options, Results& results);
void test_phase_drift(const Options& options, Results& results);
void test_capture(const Options& options, Results& results);
void test_capture_faults(const Options& options, Results& results);
void test_capture_stale(const Options& options, Results& results);
void test_monitors(const Options& options, Results& results);
void test_flash(const Options& options, Results& results);
void test_rates(const Options& options, Results& results);
void test_quantities(const Options& options, Results& results);
void test_snapshot(const Options& options, Results& results);

// Gate edge to load pulse. The bound is the latency budget's worst case of
// 2,486.7 ns less the mem cycle of a late window-pulse synchronizer, which
// simulation never shows, plus 0.5 ns for the mem periods that the drift
// group stretches. It lies inside the requirement's 2,500 ns.
constexpr double LATENCY_SIMULATED_NS = 2486.7 - 10.0 + 0.5;

// shared steps of the groups
bool bridge_clean(Bench& bench, const std::string& name);
bool planted(const Options& options, const char* name);
