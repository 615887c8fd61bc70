// Workload activity as SAIF

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vscu_tb.h"

// Read a plusarg in ns, as ps of the bench's precision
static uint64_t plusarg_ps(VerilatedContext* context, const char* name, uint64_t fallback) {
    const std::string prefix = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch((prefix.substr(1)).c_str());
    if (!match || !*match) {
        return fallback;
    }
    return static_cast<uint64_t>(std::atof(match + prefix.size()) * 1000.0);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vscu_tb>(context.get(), "scu_tb");

    const char* path_arg = context->commandArgsPlusMatch("saif=");
    if (!path_arg || !*path_arg) {
        std::fprintf(stderr, "workload_saif: no +saif=FILE given\n");
        return 2;
    }
    const std::string path = std::string(path_arg).substr(6);
    const uint64_t start = plusarg_ps(context.get(), "saif_start_ns", 0);
    const uint64_t stop = plusarg_ps(context.get(), "saif_stop_ns", UINT64_MAX);
    const char* scope_arg = context->commandArgsPlusMatch("saif_scope=");
    const std::string scope = scope_arg && *scope_arg ? std::string(scope_arg).substr(12) : "";

    auto saif = std::make_unique<VerilatedSaifC>();
    if (!scope.empty()) {
        saif->dumpvars(0, scope);
    }
    bench->trace(saif.get(), 99);

    // Dump only inside the window
    bool opened = false;
    bool closed = false;
    uint64_t first = 0;
    uint64_t last = 0;
    bench->eval();
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (!opened && now >= start) {
            saif->open(path.c_str());
            opened = true;
            first = now;
            std::printf("SAIF window opens at %.3f ns\n", now / 1000.0);
        }
        if (opened && !closed) {
            saif->dump(now);
            last = now;
            if (now >= stop) {
                saif->close();
                closed = true;
                std::printf("SAIF window closes at %.3f ns\n", now / 1000.0);
            }
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
        bench->eval();
    }
    if (opened && !closed) {
        saif->close();
        std::printf("SAIF window closes at the end, %.3f ns\n", last / 1000.0);
    }
    bench->final();
    if (!opened) {
        std::fprintf(stderr, "workload_saif: the run ended before the window opened\n");
        return 1;
    }
    std::printf("SAIF: %.3f ns written to %s\n", (last - first) / 1000.0, path.c_str());
    return 0;
}
