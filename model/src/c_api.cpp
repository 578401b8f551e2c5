#include "acq_model.h"

#include <algorithm>
#include <vector>

#include "acq_engine.hpp"
#include "acq_synth.hpp"

namespace {

struct Globals {
    acq::Synthesizer synthesizer;
    std::vector<uint8_t> codes;
    long long codes_first = 0;
    acq::Engine engine;
};

Globals& globals()
{
    static Globals instance;
    return instance;
}

}

extern "C" {

void acq_synth_reset(void)
{
    Globals& state = globals();
    state.synthesizer = acq::Synthesizer();
    state.codes.clear();
    state.codes.shrink_to_fit();
    state.codes_first = 0;
}

int acq_synth_set(const char* key, double value)
{
    if (!key)
        return -1;
    return globals().synthesizer.set(key, value) ? 0 : -1;
}

int acq_synth_build(long long first_sample, long long sample_count)
{
    if (sample_count < 0)
        return -1;
    Globals& state = globals();
    state.codes.assign(static_cast<size_t>(sample_count), 0);
    state.codes_first = first_sample;
    state.synthesizer.generate(first_sample, sample_count, state.codes.data());
    return 0;
}

int acq_synth_fe_code(long long n)
{
    Globals& state = globals();
    long long offset = n - state.codes_first;
    if (offset < 0 || offset >= static_cast<long long>(state.codes.size()))
        return -1;
    return state.codes[offset];
}

void acq_model_reset(void) { globals().engine.reset(); }

void acq_model_write_reg(int address, unsigned int data) { globals().engine.write_register(address, data); }

unsigned int acq_model_read_reg(int address) { return globals().engine.read_register(address); }

int acq_model_capture(void)
{
    Globals& state = globals();
    auto source = [&state](int64_t first, int64_t count, uint8_t* codes) {
        int64_t offset = first - state.codes_first;
        if (offset < 0 || offset + count > static_cast<int64_t>(state.codes.size()))
            return false;
        std::copy(state.codes.begin() + offset, state.codes.begin() + offset + count, codes);
        return true;
    };
    return state.engine.capture(source) ? 0 : -1;
}

long long acq_model_capture_word(int word)
{
    acq::Capture& capture = globals().engine.capture_memory();
    if (word < 0 || word >= capture.words())
        return -1;
    return static_cast<long long>(capture.stored_word(word));
}

void acq_model_flip_bits(int word, long long mask)
{
    globals().engine.capture_memory().flip(word, static_cast<uint64_t>(mask));
}

int acq_model_run_pass(int hypothesis, int window, int map_entry)
{
    return globals().engine.run_pass(hypothesis, window, map_entry);
}

int acq_model_search(void) { return globals().engine.search(); }

}
