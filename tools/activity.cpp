#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>

#include "Vbench.h"
#include "svdpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool window_open = false;

extern "C" void activity_window(svBit open) { window_open = open; }

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string path = plusarg(context.get(), "activity");
    const std::string scope = plusarg(context.get(), "activity_scope");
    if (path.empty() || scope.empty()) {
        std::fprintf(stderr, "activity: +activity=FILE and +activity_scope=SCOPE are needed\n");
        return 2;
    }

    auto bench = std::make_unique<Vbench>(context.get());
    VerilatedSaifC trace;
    trace.dumpvars(99, scope);
    bench->trace(&trace, 99);

    bool started = false;
    bool ended = false;
    uint64_t start = 0;
    uint64_t end = 0;
    while (!context->gotFinish()) {
        bench->eval();
        if (window_open && !started) {
            trace.open(path.c_str());
            started = true;
            start = context->time();
        }
        if (trace.isOpen()) trace.dump(context->time());
        if (started && !ended && !window_open) {
            end = context->time();
            trace.close();
            ended = true;
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (!ended) {
        std::fprintf(stderr, "activity: the workload window %s\n", started ? "never closed" : "never opened");
        return 1;
    }
    // the trace counts toggles and high time from its opening, but gives the
    // time since zero as the duration and counts low time from zero. A bit
    // that is high at the opening counts one toggle more, one in 43,200 cycles
    const uint64_t duration = end - start;
    std::ifstream input(path);
    std::stringstream text;
    bool found = false;
    for (std::string line; std::getline(input, line);) {
        const size_t low = line.find("(T0 ");
        const size_t high = line.find(") (T1 ");
        if (line.rfind("(DURATION ", 0) == 0) {
            line = "(DURATION " + std::to_string(duration) + ")";
            found = true;
        } else if (low != std::string::npos && high != std::string::npos) {
            const uint64_t time_high = std::stoull(line.substr(high + 6));
            line.replace(low + 4, high - low - 4, std::to_string(duration - time_high));
        }
        text << line << '\n';
    }
    input.close();
    if (!found) {
        std::fprintf(stderr, "activity: %s has no duration\n", path.c_str());
        return 1;
    }
    std::ofstream output(path);
    output << text.str();
    std::printf("activity: %s from %llu to %llu in units of %s\n", path.c_str(),
                static_cast<unsigned long long>(start), static_cast<unsigned long long>(end),
                context->timeprecisionString());
    return context->gotFinish() ? 0 : 1;
}
