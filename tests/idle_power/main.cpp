#include <memory>
#include <string>

#include "Vxc_core_power_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string opening;
static bool closing = false;

// a window opens and closes the dump between evaluations, so that each file starts and ends on the clk edge the bench waited for
extern "C" void window_open(const char* path) {
    opening = path;
}

extern "C" void window_close() {
    closing = true;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vxc_core_power_tb>(context.get());
    auto dump = std::make_unique<VerilatedVcdC>();
    bench->trace(dump.get(), 99);

    while (!context->gotFinish()) {
        bench->eval();
        if (!opening.empty()) {
            dump->open(opening.c_str());
            if (!dump->isOpen()) {
                VL_PRINTF("FAIL: cannot open %s\n", opening.c_str());
                return 1;
            }
            opening.clear();
        }
        if (dump->isOpen()) {
            dump->dump(context->time());
        }
        if (closing) {
            dump->close();
            closing = false;
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }

    bench->final();
    return context->gotFinish() ? 0 : 1;
}
