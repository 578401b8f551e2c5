#include "scenario.hpp"

#include <algorithm>
#include <cmath>

#include "acq_engine.hpp"
#include "acq_model.h"

namespace scenario {

datapath::Pass pass(const Satellite& satellite, int hypothesis, int window)
{
    return datapath::pass(satellite.doppler, satellite.pred_delay, satellite.nh_index, satellite.blocks, hypothesis,
                          window);
}

int words_for(const Satellite& satellite, const std::vector<std::pair<int, int>>& passes)
{
    int64_t end = 0;
    for (auto [hypothesis, window] : passes) {
        datapath::Pass parameters = pass(satellite, hypothesis, window);
        end = std::max(end, parameters.first_sample + int64_t(datapath::kBlockSamples) * satellite.blocks);
    }
    return int((end + 6) / 7) + 2;
}

bool load(const Satellite& satellite, const Signal& signal, int words)
{
    acq_synth_reset();
    int status = 0;
    status |= acq_synth_set("signal", signal.on ? 1.0 : 0.0);
    status |= acq_synth_set("cn0_dbhz", signal.cn0_dbhz);
    status |= acq_synth_set("doppler_hz", signal.doppler_hz);
    status |= acq_synth_set("delay", signal.delay);
    status |= acq_synth_set("nh_index", signal.nh_index);
    status |= acq_synth_set("g2_init", signal.g2_init);
    status |= acq_synth_set("carrier_phase", signal.carrier_phase);
    status |= acq_synth_set("noise_seed", signal.noise_seed);
    status |= acq_synth_set("data_seed", signal.data_seed);
    status |= acq_synth_set("nh_pattern", satellite.nh_pattern);
    status |= acq_synth_build(-3, 14 * int64_t(words) + 5);

    acq_model_reset();
    acq_model_write_reg(acq::reg::kG2Init, satellite.g2_init);
    acq_model_write_reg(acq::reg::kDoppler, uint32_t(satellite.doppler) & 0xFFFF);
    acq_model_write_reg(acq::reg::kNhPattern, satellite.nh_pattern);
    acq_model_write_reg(acq::reg::kPredDelay, uint32_t(satellite.pred_delay) & 0xFFFFFF);
    acq_model_write_reg(acq::reg::kPredNhIndex, satellite.nh_index);
    if (satellite.threshold >= 0)
        acq_model_write_reg(acq::reg::kThreshold, uint32_t(satellite.threshold));
    acq_model_write_reg(acq::reg::kCaptureWords, words);
    acq_model_write_reg(acq::reg::kBlocksPerPass, satellite.blocks);
    status |= acq_model_capture();
    return status == 0;
}

void write_search(int window_first, int window_count, int hypothesis_mask)
{
    acq_model_write_reg(acq::reg::kWindowFirst, window_first);
    acq_model_write_reg(acq::reg::kWindowCount, window_count);
    acq_model_write_reg(acq::reg::kHypothesisMask, hypothesis_mask);
}

Entry read_entry(int entry)
{
    uint32_t words[4];
    for (int k = 0; k < 4; ++k)
        words[k] = acq_model_read_reg(acq::reg::kResultMap + 4 * entry + k);
    Entry result;
    result.peak = words[0];
    result.floor = words[1] | uint64_t(words[2] & 0xFFFF) << 32;
    result.cell = (words[2] >> 16) & 0xFF;
    result.bin = (words[2] >> 24) & 0x3F;
    result.error = (words[2] >> 30) & 1;
    result.valid = (words[2] >> 31) & 1;
    return result;
}

std::vector<uint32_t> word_data(int words)
{
    datapath::Secded secded(29);
    std::vector<uint32_t> data(words);
    for (int word = 0; word < words; ++word) {
        uint64_t stored = uint64_t(acq_model_capture_word(word));
        std::vector<uint8_t> bits(36);
        for (int position = 0; position < 36; ++position)
            bits[position] = (stored >> position) & 1;
        int syndrome = secded.syndrome(bits);
        if (secded.parity(bits) == 1 && syndrome >= 1 && syndrome <= 35)
            bits[syndrome] ^= 1;
        std::vector<uint8_t> read = secded.data_as_read(bits);
        for (int bit = 0; bit < 29; ++bit)
            data[word] |= uint32_t(read[bit]) << bit;
    }
    return data;
}

Truth locate(const Satellite& satellite, double delay, double doppler_hz)
{
    Truth truth{-1, -1, 0, 0};
    for (int hypothesis = 0; hypothesis < 4; ++hypothesis) {
        double offset = doppler_hz - satellite.doppler - datapath::hypothesis_offset(hypothesis);
        if (offset >= -500 && offset < 500) {
            truth.hypothesis = hypothesis;
            truth.bin = offset / 25 + 19.5;
        }
    }
    if (truth.hypothesis < 0)
        return truth;

    double margin = -1;
    for (int window = 0; window < 84; ++window) {
        datapath::Pass parameters = pass(satellite, truth.hypothesis, window);
        double offset = doppler_hz - parameters.f_h;
        // lane j tests delay B + j - 1/2
        double cell = delay - parameters.base + 0.5 - offset / datapath::kCarrier * (parameters.midpoint - delay);
        double inside = std::min(cell - 6, 249 - cell);
        if (inside > margin) {
            margin = inside;
            truth.window = window;
            truth.cell = cell;
        }
    }
    return truth;
}

int32_t signed_register(int address) { return int32_t(acq_model_read_reg(address)); }

}
