// Testbench main for scripts/copy_power.py: runs the bench, and with +saif_prefix writes SAIF over one window

#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "TOP"}};

    const std::string prefix = plusarg(context.get(), "saif_prefix=");
    const std::string to_text = plusarg(context.get(), "saif_to_ns=");
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg(context.get(), "saif_from_ns=").c_str()) * per_ns);
    const uint64_t to = to_text.empty() ? UINT64_MAX : std::llround(std::atof(to_text.c_str()) * per_ns);
    if (!prefix.empty() && to <= from) {
        VL_PRINTF("copy_power_main: +saif_to_ns must lie after +saif_from_ns\n");
        return 2;
    }

    // The first dump after open counts a 1 as a transition, so the values at the window's start
    // go into a file of their own and are taken off later.
    std::unique_ptr<VerilatedSaifC> start, window;
    bool started = false;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!started && !prefix.empty() && now >= from) {
            start.reset(new VerilatedSaifC);
            bench->trace(start.get(), 99);
            start->open((prefix + "start.saif").c_str());
            start->dump(now);
            start->close();
            window.reset(new VerilatedSaifC);
            bench->trace(window.get(), 99);
            window->open((prefix + "window.saif").c_str());
            started = true;
        }
        if (window && window->isOpen()) window->dump(now);
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (window && window->isOpen() && next > to) {
            VL_PRINTF("SAIF window %.3f to %.3f ns\n", from / per_ns, now / per_ns);
            window->close();
        }
        context->time(next);
    }
    if (window && window->isOpen()) {
        VL_PRINTF("SAIF window %.3f to %.3f ns\n", from / per_ns, context->time() / per_ns);
        window->close();
    }
    bench->final();
    return started || prefix.empty() ? 0 : 3;
}
