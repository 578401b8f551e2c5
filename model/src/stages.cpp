#include "acq_stages.hpp"

#include <cmath>
#include <cstdlib>

namespace acq {

int64_t floor_divide(int64_t numerator, int64_t denominator)
{
    int64_t quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
        --quotient;
    return quotient;
}

int64_t positive_modulo(int64_t value, int64_t modulus)
{
    int64_t remainder = value % modulus;
    return remainder < 0 ? remainder + modulus : remainder;
}

int input_level(int code) { return 2 * code - 7; }

int halfband_output(const int levels[7])
{
    return -levels[0] + 9 * levels[2] + 16 * levels[3] + 9 * levels[4] - levels[6];
}

TwoBit requantize(int y, int threshold)
{
    TwoBit sample;
    sample.sign = y < 0;
    sample.magnitude = std::abs(y) >= threshold;
    return sample;
}

int two_bit_value(TwoBit sample) { return (sample.sign ? -1 : 1) * (sample.magnitude ? 3 : 1); }

uint8_t sample_nibble(TwoBit in_phase, TwoBit quadrature)
{
    return static_cast<uint8_t>(in_phase.sign | (in_phase.magnitude << 1) | (quadrature.sign << 2) |
                                (quadrature.magnitude << 3));
}

int nibble_in_phase(uint8_t nibble)
{
    TwoBit sample{(nibble & 1) != 0, (nibble & 2) != 0};
    return two_bit_value(sample);
}

int nibble_quadrature(uint8_t nibble)
{
    TwoBit sample{(nibble & 4) != 0, (nibble & 8) != 0};
    return two_bit_value(sample);
}

uint8_t decimated_sample(const uint8_t codes[7], int threshold)
{
    int levels_i[7];
    int levels_q[7];
    for (int tap = 0; tap < 7; ++tap) {
        levels_i[tap] = input_level((codes[tap] >> 3) & 7);
        levels_q[tap] = input_level(codes[tap] & 7);
    }
    return sample_nibble(requantize(halfband_output(levels_i), threshold),
                         requantize(halfband_output(levels_q), threshold));
}

uint32_t pack_word_data(const uint8_t nibbles[7], bool first_word)
{
    uint32_t data = 0;
    for (int i = 0; i < kSamplesPerWord; ++i)
        data |= static_cast<uint32_t>(nibbles[i] & 15) << (4 * i);
    if (first_word)
        data |= 1u << 28;
    return data;
}

void unpack_word_data(uint32_t data, uint8_t nibbles[7], bool* first_word)
{
    for (int i = 0; i < kSamplesPerWord; ++i)
        nibbles[i] = static_cast<uint8_t>((data >> (4 * i)) & 15);
    if (first_word)
        *first_word = ((data >> 28) & 1) != 0;
}

int sram_side(int64_t word) { return static_cast<int>(word & 1); }

int64_t sram_address(int64_t word) { return word >> 1; }

void Gearbox::push(uint32_t word_data)
{
    if (head_ > 4096) {
        queue_.erase(queue_.begin(), queue_.begin() + head_);
        head_ = 0;
    }
    for (int i = 0; i < kSamplesPerWord; ++i)
        queue_.push_back(static_cast<uint8_t>((word_data >> (4 * i)) & 15));
}

bool Gearbox::pop(std::array<uint8_t, 4>& samples)
{
    if (pending() < 4)
        return false;
    for (int i = 0; i < 4; ++i)
        samples[i] = queue_[head_ + i];
    head_ += 4;
    return true;
}

int32_t carrier_word(int f_h)
{
    int64_t word = (static_cast<int64_t>(f_h) * 13757330 + (int64_t(1) << 15)) >> 16;
    return static_cast<int32_t>(static_cast<uint32_t>(word));
}

uint32_t carrier_phase(int64_t t, int32_t frequency_word)
{
    return static_cast<uint32_t>(static_cast<uint64_t>(t) * static_cast<uint64_t>(static_cast<int64_t>(frequency_word)));
}

int phase_index(uint32_t theta) { return static_cast<int>(theta >> 29); }

int lo_cos(int index)
{
    static const int table[8] = {2, 1, -1, -2, -2, -1, 1, 2};
    return table[index & 7];
}

int lo_sin(int index)
{
    static const int table[8] = {1, 2, 2, 1, -1, -2, -2, -1};
    return table[index & 7];
}

Wiped wipe(int x_in_phase, int x_quadrature, int index)
{
    int c = lo_cos(index);
    int s = lo_sin(index);
    return Wiped{x_in_phase * c + x_quadrature * s, x_quadrature * c - x_in_phase * s};
}

uint32_t code_rate_word(int f_h)
{
    int64_t offset = (static_cast<int64_t>(f_h) * 28402230 + (int64_t(1) << 23)) >> 24;
    return static_cast<uint32_t>((int64_t(1) << 31) + offset);
}

// unreduced code NCO phase in units of 2^-32 chip
int64_t replica_phase(int64_t t, int64_t base, uint32_t rate_word)
{
    return (t - base) * static_cast<int64_t>(rate_word) + kStartPhase;
}

int64_t chip_count(int64_t t, int64_t base, uint32_t rate_word) { return replica_phase(t, base, rate_word) >> 32; }

int replica_bit(int64_t t, int64_t base, uint32_t rate_word, const std::vector<uint8_t>& code,
                uint32_t nh_pattern, int nh_index)
{
    int64_t chips = chip_count(t, base, rate_word);
    int64_t period = floor_divide(chips, kCodeLength);
    int64_t chip = chips - kCodeLength * period;
    int secondary = static_cast<int>(positive_modulo(nh_index + period, kSecondaryLength));
    return code[chip] ^ ((nh_pattern >> secondary) & 1);
}

int segment_first_clock(int segment) { return kBlockClocks * segment / kSegments; }

int segment_clocks(int segment) { return segment_first_clock(segment + 1) - segment_first_clock(segment); }

int64_t block_first_sample(int64_t first_block_sample, int block)
{
    return first_block_sample + static_cast<int64_t>(kBlockSamples) * block;
}

int twiddle_cos(int index)
{
    return static_cast<int>(std::lround(256.0 * std::cos(2.0 * M_PI * (index & 255) / 256.0)));
}

int twiddle_sin(int index)
{
    return static_cast<int>(std::lround(256.0 * std::sin(2.0 * M_PI * (index & 255) / 256.0)));
}

int twiddle_index(int bin, int segment) { return static_cast<int>(positive_modulo((2 * bin - 39) * segment, 256)); }

Complex32 rotate_segment(int32_t sum_i, int32_t sum_q, int index)
{
    int64_t tc = twiddle_cos(index);
    int64_t ts = twiddle_sin(index);
    int64_t product_i = (sum_i * tc + sum_q * ts + 2048) >> 12;
    int64_t product_q = (sum_q * tc - sum_i * ts + 2048) >> 12;
    return Complex32{static_cast<int32_t>(product_i), static_cast<int32_t>(product_q)};
}

Complex32 transform_bin(const int32_t sums_i[kSegments], const int32_t sums_q[kSegments], int bin)
{
    Complex32 total{0, 0};
    for (int segment = 0; segment < kSegments; ++segment) {
        Complex32 product = rotate_segment(sums_i[segment], sums_q[segment], twiddle_index(bin, segment));
        total.in_phase += product.in_phase;
        total.quadrature += product.quadrature;
    }
    return total;
}

uint32_t magnitude(Complex32 bin_sum)
{
    int64_t power = static_cast<int64_t>(bin_sum.in_phase) * bin_sum.in_phase +
                    static_cast<int64_t>(bin_sum.quadrature) * bin_sum.quadrature;
    power >>= kMagnitudeShift;
    return power > kMagnitudeLimit ? kMagnitudeLimit : static_cast<uint32_t>(power);
}

int drift(int block, int blocks, int bin)
{
    int64_t numerator = -static_cast<int64_t>(2 * block - blocks + 1) * (2 * bin - 39) * 1057 + (int64_t(1) << 19);
    return static_cast<int>(numerator >> 20);
}

void accumulate_block(std::vector<uint32_t>& cells, const std::vector<uint32_t>& magnitudes, int block,
                      int blocks)
{
    for (int bin = 0; bin < kBins; ++bin) {
        int shift = drift(block, blocks, bin);
        for (int cell = 0; cell < kLanes; ++cell) {
            int lane = cell + shift;
            if (lane < 0 || lane >= kLanes)
                continue;
            uint32_t value = magnitudes[cell_index(lane, bin)];
            if (block == 0)
                cells[cell_index(cell, bin)] = value;
            else
                cells[cell_index(cell, bin)] += value;
        }
    }
}

Peak find_peak(const std::vector<uint32_t>& cells)
{
    Peak result;
    bool first = true;
    for (int cell = kFirstCompleteCell; cell <= kLastCompleteCell; ++cell) {
        for (int bin = 0; bin < kBins; ++bin) {
            uint32_t value = cells[cell_index(cell, bin)];
            result.floor += value;
            if (first || value > result.peak) {
                result.peak = value;
                result.cell = cell;
                result.bin = bin;
                first = false;
            }
        }
    }
    result.floor &= (uint64_t(1) << 48) - 1;
    return result;
}

bool above_threshold(uint32_t peak, uint64_t floor, uint32_t threshold)
{
    unsigned __int128 left = static_cast<unsigned __int128>(peak) * kCompleteCells * 4096;
    unsigned __int128 right = static_cast<unsigned __int128>(threshold & 0xFFFF) * floor;
    return left > right;
}

bool ranks_before(uint32_t peak_a, uint64_t floor_a, int index_a, uint32_t peak_b, uint64_t floor_b,
                  int index_b)
{
    unsigned __int128 left = static_cast<unsigned __int128>(peak_a) * floor_b;
    unsigned __int128 right = static_cast<unsigned __int128>(peak_b) * floor_a;
    if (left != right)
        return left > right;
    return index_a < index_b;
}

int hypothesis_offset(int hypothesis)
{
    static const int offsets[kHypotheses] = {-1500, -500, 500, 1500};
    return offsets[hypothesis & 3];
}

PassParameters pass_parameters(const Satellite& satellite, int hypothesis, int window)
{
    PassParameters pass;
    pass.hypothesis = hypothesis;
    pass.window = window;
    pass.f_h = satellite.doppler + hypothesis_offset(hypothesis);
    pass.base = satellite.pred_delay - 10254 + 244 * static_cast<int64_t>(window);
    pass.blocks = satellite.blocks;

    int64_t lowest = -floor_divide(pass.base, kPeriodSamples);
    pass.p0 = lowest + positive_modulo(-(satellite.pred_nh_index + lowest), 10);

    int64_t start = pass.base + kPeriodSamples * pass.p0;
    pass.first_sample = 4 * floor_divide(start + 3, 4);
    pass.midpoint = pass.first_sample + 102300 * static_cast<int64_t>(pass.blocks);
    pass.frequency_word = carrier_word(pass.f_h);
    pass.rate_word = code_rate_word(pass.f_h);
    return pass;
}

int pass_index(int hypothesis, int window) { return kWindows * hypothesis + window; }

int64_t pass_end_sample(const PassParameters& pass)
{
    return pass.first_sample + static_cast<int64_t>(kBlockSamples) * pass.blocks;
}

int64_t reported_delay(int64_t base, int64_t midpoint, int cell, int bin)
{
    int64_t correction = ((midpoint - base - cell) * (2 * bin - 39) * 10835 + (int64_t(1) << 35)) >> 36;
    return 16 * (base + cell) - 8 + correction;
}

int reported_frequency(int f_h, int bin) { return 2 * f_h + 25 * (2 * bin - 39); }

}
