#ifndef SCENARIO_HPP
#define SCENARIO_HPP

#include <cstdint>
#include <vector>

#include "datapath.hpp"

// a shortened capture through the model's C interface
namespace scenario {

struct Signal {
    bool on = true;
    double cn0_dbhz = 45.0;
    double doppler_hz = 0.0;
    double delay = 0.0;
    int nh_index = 0;
    uint32_t g2_init = 0x0A5B;
    double carrier_phase = 0.4;
    double noise_seed = 1.0;
    double data_seed = 1.0;
};

struct Satellite {
    uint32_t g2_init = 0x0A5B;
    int doppler = 0;
    int64_t pred_delay = 0;
    int nh_index = 0;
    uint32_t nh_pattern = 0x72B20;
    int blocks = 2;
    int threshold = -1;
};

struct Entry {
    uint32_t peak = 0;
    uint64_t floor = 0;
    int cell = 0;
    int bin = 0;
    bool error = false;
    bool valid = false;
};

int words_for(const Satellite& satellite, const std::vector<std::pair<int, int>>& passes);
bool load(const Satellite& satellite, const Signal& signal, int words);
void write_search(int window_first, int window_count, int hypothesis_mask);
Entry read_entry(int entry);
std::vector<uint32_t> word_data(int words);
datapath::Pass pass(const Satellite& satellite, int hypothesis, int window);

// hypothesis, window and cell that hold a signal, from its delay and Doppler
struct Truth {
    int hypothesis;
    int window;
    double cell;
    double bin;
};

Truth locate(const Satellite& satellite, double delay, double doppler_hz);
int32_t signed_register(int address);

}

#endif
