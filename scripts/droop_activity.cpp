#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vpi.h"

// SIGNALS
struct Signal {
    vpiHandle handle;
    int words;
    std::vector<uint32_t> last;
};

static void add(vpiHandle item, std::vector<Signal>& signals) {
    // Unpacked arrays are walked down to their elements, which hold the values.
    if (vpi_get(vpiType, item) == vpiRegArray) {
        vpiHandle elements = vpi_iterate(vpiReg, item);
        if (!elements) return;
        while (vpiHandle element = vpi_scan(elements)) add(element, signals);
        return;
    }
    int size = vpi_get(vpiSize, item);
    if (size <= 0) return;
    signals.push_back({item, (size + 31) / 32, std::vector<uint32_t>((size + 31) / 32, 0)});
}

static void collect(vpiHandle scope, std::vector<Signal>& signals) {
    vpiHandle items = vpi_iterate(vpiReg, scope);
    if (items) {
        while (vpiHandle item = vpi_scan(items)) add(item, signals);
    }
    vpiHandle modules = vpi_iterate(vpiModule, scope);
    if (!modules) return;
    while (vpiHandle module = vpi_scan(modules)) collect(module, signals);
}

static long toggles(std::vector<Signal>& signals) {
    long count = 0;
    s_vpi_value value;
    value.format = vpiVectorVal;
    for (Signal& signal : signals) {
        vpi_get_value(signal.handle, &value);
        for (int word = 0; word < signal.words; ++word) {
            uint32_t now = value.value.vector[word].aval;
            count += __builtin_popcount(now ^ signal.last[word]);
            signal.last[word] = now;
        }
    }
    return count;
}

static int level(vpiHandle handle) {
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(handle, &value);
    return value.value.integer;
}

// MAIN LOOP
// Toggles are counted between rising clk edges from the values the design holds at each edge, so a signal
// that pulses and returns within one cycle is not counted.
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vbench>(context.get(), "");
    const char* scope_name = "eisack_tb.dut";
    const char* out_name = "toggles.tsv";
    for (int index = 1; index < argc; ++index) {
        if (!strncmp(argv[index], "+scope=", 7)) scope_name = argv[index] + 7;
        if (!strncmp(argv[index], "+toggles=", 9)) out_name = argv[index] + 9;
    }

    top->eval();
    vpiHandle clock = vpi_handle_by_name(const_cast<char*>("eisack_tb.clk"), nullptr);
    vpiHandle scope = vpi_handle_by_name(const_cast<char*>(scope_name), nullptr);
    if (!clock || !scope) {
        fprintf(stderr, "activity: clk or %s not found through VPI\n", scope_name);
        return 2;
    }
    std::vector<Signal> signals;
    collect(scope, signals);
    long bits = 0;
    for (const Signal& signal : signals) bits += vpi_get(vpiSize, signal.handle);
    fprintf(stderr, "activity: %zu signals, %ld bits under %s\n", signals.size(), bits, scope_name);
    if (signals.empty()) return 2;

    FILE* out = fopen(out_name, "w");
    if (!out) return 2;
    fprintf(out, "cycle\ttime_ps\ttoggles\n");
    toggles(signals);
    int clock_was = level(clock);
    long cycle = 0;
    while (!context->gotFinish()) {
        top->eval();
        VerilatedVpi::callValueCbs();
        int clock_now = level(clock);
        if (clock_now && !clock_was) {
            fprintf(out, "%ld\t%ld\t%ld\n", cycle, (long)context->time(), toggles(signals));
            ++cycle;
        }
        clock_was = clock_now;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    fclose(out);
    return context->gotFinish() ? 0 : 1;
}
