// ============================================================================
// tb_main.cpp  Top-level testbench entry and test selection
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>

#include "tests.h"

namespace {

const std::map<std::string, TestFunction>& registry() {
    static const std::map<std::string, TestFunction> tests = {
        {"unit",      test_unit},
        {"link",      test_link},
        {"link_faults", test_link_faults},
        {"cable",     test_cable},
        {"drift",     test_drift},
        {"cases",     test_cases},
        {"latency",   test_latency},
        {"directed",  test_directed},
        {"reload",    test_reload},
        {"resets",    test_resets},
        {"phase_drift", test_phase_drift},
        {"capture",   test_capture},
        {"capture_faults", test_capture_faults},
        {"capture_stale", test_capture_stale},
        {"monitors",  test_monitors},
        {"flash",     test_flash},
        {"rates",     test_rates},
        {"quantities", test_quantities},
        {"snapshot",  test_snapshot},
    };
    return tests;
}

[[noreturn]] void usage(const char* message) {
    std::fprintf(stderr, "tb_top: %s\nusage: tb_top [--tests a,b,...] [--cases DIR] [--out DIR] [--windows N]\n"
                         "              [--long] [--full-load] [--seed N] [--coverage FILE] [--plant NAME]\n"
                         "tests:", message);
    for (auto& entry : registry()) std::fprintf(stderr, " %s", entry.first.c_str());
    std::fprintf(stderr, "\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage((option + " expects a value").c_str());
            return argv[++i];
        };
        if (option == "--tests") {
            std::string list = value();
            size_t start = 0;
            while (start <= list.size()) {
                size_t comma = list.find(',', start);
                if (comma == std::string::npos) comma = list.size();
                if (comma > start) options.tests.push_back(list.substr(start, comma - start));
                start = comma + 1;
            }
        } else if (option == "--cases") options.cases = value();
        else if (option == "--out") options.out = value();
        else if (option == "--windows") options.windows = std::atoi(value().c_str());
        else if (option == "--seed") options.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (option == "--coverage") options.coverage = value();
        else if (option == "--plant") options.plant = value();
        else if (option == "--long") options.long_run = true;
        else if (option == "--full-load") options.full_load = true;
        else if (option == "--verbose") options.verbose = true;
        else if (option.rfind("+", 0) == 0) continue;
        else usage(("unknown option " + option).c_str());
    }
    if (options.tests.empty())
        for (auto& entry : registry()) options.tests.push_back(entry.first);

    options.argc = argc;
    options.argv = argv;
    Results results;
    for (auto& name : options.tests) {
        auto found = registry().find(name);
        if (found == registry().end()) usage(("unknown test " + name).c_str());
        std::printf("---- %s\n", name.c_str());
        std::fflush(stdout);
        found->second(options, results);
    }
    std::printf("%d passed, %d failed\n", results.passed, results.failed);
    return results.failed == 0 && results.passed > 0 ? 0 : 1;
}
