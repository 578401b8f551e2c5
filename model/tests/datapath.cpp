#include "datapath.hpp"

#include <cmath>
#include <stdexcept>

namespace datapath {

int64_t floor_div(int64_t numerator, int64_t denominator)
{
    int64_t quotient = numerator / denominator;
    if (numerator % denominator != 0 && ((numerator < 0) != (denominator < 0)))
        --quotient;
    return quotient;
}

int64_t mod(int64_t value, int64_t modulus) { return value - modulus * floor_div(value, modulus); }

int64_t shift_right(int64_t value, int bits) { return floor_div(value, int64_t(1) << bits); }

static __int128 floor_div128(__int128 numerator, __int128 denominator)
{
    __int128 quotient = numerator / denominator;
    if (numerator % denominator != 0 && ((numerator < 0) != (denominator < 0)))
        --quotient;
    return quotient;
}

// ranging code

Register13 register_from_bits(uint32_t bits)
{
    Register13 reg{};
    for (int stage = 1; stage <= 13; ++stage)
        reg.stage[stage] = (bits >> (13 - stage)) & 1;
    return reg;
}

uint32_t register_bits(const Register13& reg)
{
    uint32_t bits = 0;
    for (int stage = 1; stage <= 13; ++stage)
        bits |= uint32_t(reg.stage[stage]) << (13 - stage);
    return bits;
}

void clock_register(Register13& reg, const std::vector<int>& feedback)
{
    int input = 0;
    for (int stage : feedback)
        input ^= reg.stage[stage];
    for (int stage = 13; stage >= 2; --stage)
        reg.stage[stage] = reg.stage[stage - 1];
    reg.stage[1] = input;
}

const std::vector<int>& g1_feedback()
{
    static const std::vector<int> stages = {1, 3, 4, 13};
    return stages;
}

const std::vector<int>& g2_feedback()
{
    static const std::vector<int> stages = {1, 5, 6, 7, 9, 10, 12, 13};
    return stages;
}

std::vector<uint8_t> code(uint32_t g2_init)
{
    std::vector<uint8_t> chips(kCodeLength);
    Register13 g1{};
    Register13 g2 = register_from_bits(g2_init);
    for (int k = 0; k < kCodeLength; ++k) {
        if (k % 8190 == 0)
            g1 = register_from_bits(0x1FFF);
        chips[k] = uint8_t(g1.stage[13] ^ g2.stage[13]);
        clock_register(g1, g1_feedback());
        clock_register(g2, g2_feedback());
    }
    return chips;
}

// secded

Secded::Secded(int data) : data_bits(data)
{
    check_bits = 0;
    while ((1 << check_bits) < data_bits + check_bits + 1)
        ++check_bits;
    code_bits = data_bits + check_bits + 1;
    for (int position = 1; position <= data_bits + check_bits; ++position)
        if ((position & (position - 1)) != 0)
            positions.push_back(position);
}

std::vector<uint8_t> Secded::encode(const std::vector<uint8_t>& data) const
{
    std::vector<uint8_t> word(code_bits, 0);
    for (int i = 0; i < data_bits; ++i)
        word[positions[i]] = data[i] & 1;

    for (int i = 0; i < check_bits; ++i) {
        int bit = 0;
        for (int position : positions)
            if ((position >> i) & 1)
                bit ^= word[position];
        word[1 << i] = uint8_t(bit);
    }

    int parity = 0;
    for (int position = 1; position < code_bits; ++position)
        parity ^= word[position];
    word[0] = uint8_t(parity);
    return word;
}

std::vector<uint8_t> Secded::data_as_read(const std::vector<uint8_t>& word) const
{
    std::vector<uint8_t> data(data_bits);
    for (int i = 0; i < data_bits; ++i)
        data[i] = word[positions[i]];
    return data;
}

int Secded::syndrome(const std::vector<uint8_t>& word) const
{
    int value = 0;
    for (int position = 1; position < code_bits; ++position)
        if (word[position])
            value ^= position;
    return value;
}

int Secded::parity(const std::vector<uint8_t>& word) const
{
    int value = 0;
    for (int position = 0; position < code_bits; ++position)
        value ^= word[position];
    return value;
}

// front end

int level(int code) { return 2 * code - 7; }

int halfband(const int x[7]) { return -x[0] + 9 * x[2] + 16 * x[3] + 9 * x[4] - x[6]; }

int two_bit(int y, int threshold, int* sign, int* magnitude)
{
    *sign = y < 0;
    *magnitude = std::abs(y) >= threshold;
    return (1 - 2 * *sign) * (1 + 2 * *magnitude);
}

// carrier and code nco

int32_t carrier_word(int f_h)
{
    int64_t word = shift_right(int64_t(f_h) * 13757330 + (1 << 15), 16);
    return int32_t(uint32_t(uint64_t(word)));
}

uint32_t carrier_phase(int64_t t, int32_t frequency_word)
{
    __int128 product = __int128(t) * frequency_word;
    __int128 cycle = __int128(1) << 32;
    __int128 phase = product - cycle * floor_div128(product, cycle);
    return uint32_t(phase);
}

int lo_cos(int index)
{
    static const int table[8] = {2, 1, -1, -2, -2, -1, 1, 2};
    return table[index];
}

int lo_sin(int index)
{
    static const int table[8] = {1, 2, 2, 1, -1, -2, -2, -1};
    return table[index];
}

uint32_t code_rate_word(int f_h)
{
    return uint32_t((int64_t(1) << 31) + shift_right(int64_t(f_h) * 28402230 + (1 << 23), 24));
}

int64_t chip_count(int64_t t, int64_t base, uint32_t rate_word)
{
    __int128 phase = __int128(t - base) * rate_word + (__int128(1) << 30);
    return int64_t(floor_div128(phase, __int128(1) << 32));
}

int replica_bit(int64_t t, int64_t base, uint32_t rate_word, const std::vector<uint8_t>& chips, uint32_t nh_pattern,
                int nh_index)
{
    int64_t count = chip_count(t, base, rate_word);
    int64_t period = floor_div(count, kCodeLength);
    int64_t chip = count - kCodeLength * period;
    int secondary = (nh_pattern >> mod(nh_index + period, 20)) & 1;
    return chips[chip] ^ secondary;
}

// transform and accumulation

int segment_first_clock(int segment) { return int(floor_div(int64_t(kBlockClocks) * segment, kSegments)); }

int twiddle_cos(int index)
{
    const long double pi = 3.141592653589793238462643383279502884L;
    return int(std::lround(256.0L * std::cos(2.0L * pi * index / 256.0L)));
}

int twiddle_sin(int index)
{
    const long double pi = 3.141592653589793238462643383279502884L;
    return int(std::lround(256.0L * std::sin(2.0L * pi * index / 256.0L)));
}

void rotate(int64_t sum_i, int64_t sum_q, int index, int64_t* product_i, int64_t* product_q)
{
    int64_t c = twiddle_cos(index);
    int64_t s = twiddle_sin(index);
    *product_i = shift_right(sum_i * c + sum_q * s + 2048, 12);
    *product_q = shift_right(sum_q * c - sum_i * s + 2048, 12);
}

uint32_t magnitude(int64_t x_i, int64_t x_q)
{
    int64_t power = shift_right(x_i * x_i + x_q * x_q, 4);
    int64_t limit = (int64_t(1) << 24) - 1;
    return uint32_t(power < limit ? power : limit);
}

int drift(int block, int blocks, int bin)
{
    int64_t numerator = -int64_t(2 * block - blocks + 1) * (2 * bin - 39) * 1057 + (1 << 19);
    return int(shift_right(numerator, 20));
}

// pass parameters and report

int hypothesis_offset(int hypothesis)
{
    static const int offsets[4] = {-1500, -500, 500, 1500};
    return offsets[hypothesis];
}

Pass pass(int doppler, int64_t pred_delay, int nh_index, int blocks, int hypothesis, int window)
{
    Pass result{};
    result.f_h = doppler + hypothesis_offset(hypothesis);
    result.base = pred_delay - 10254 + 244 * int64_t(window);
    result.blocks = blocks;

    int64_t p = -floor_div(result.base, kPeriodSamples);
    while (mod(nh_index + p, 10) != 0)
        ++p;
    result.p0 = p;

    int64_t start = result.base + int64_t(kPeriodSamples) * p;
    result.first_sample = -4 * floor_div(-start, 4);
    result.midpoint = result.first_sample + 102300 * int64_t(blocks);
    return result;
}

int64_t reported_delay(int64_t base, int64_t midpoint, int cell, int bin)
{
    __int128 numerator = __int128(midpoint - base - cell) * (2 * bin - 39) * 10835 + (__int128(1) << 35);
    return 16 * (base + cell) - 8 + int64_t(floor_div128(numerator, __int128(1) << 36));
}

int reported_frequency(int f_h, int bin) { return 2 * f_h + 25 * (2 * bin - 39); }

bool above_threshold(uint64_t peak, uint64_t floor, uint64_t threshold)
{
    return (unsigned __int128)peak * 9760 * 4096 > (unsigned __int128)threshold * floor;
}

bool ranks_before(uint64_t peak_a, uint64_t floor_a, int index_a, uint64_t peak_b, uint64_t floor_b, int index_b)
{
    unsigned __int128 left = (unsigned __int128)peak_a * floor_b;
    unsigned __int128 right = (unsigned __int128)peak_b * floor_a;
    if (left != right)
        return left > right;
    return index_a < index_b;
}

// whole pass

PassResult run_pass(const std::vector<uint32_t>& word_data, const Pass& pass, const std::vector<uint8_t>& chips,
                    uint32_t nh_pattern, int nh_index)
{
    const int64_t first = pass.first_sample;
    const int64_t end = first + int64_t(kBlockSamples) * pass.blocks;
    if (first < 0 || end > int64_t(word_data.size()) * 7)
        throw std::runtime_error("capture too short for the reference pass");

    int32_t frequency_word = carrier_word(pass.f_h);
    uint32_t rate_word = code_rate_word(pass.f_h);

    // replica signs from lane 255's first sample on
    const int64_t replica_first = first - (kLanes - 1);
    std::vector<int8_t> replica(size_t(end - replica_first));
    for (int64_t t = replica_first; t < end; ++t)
        replica[size_t(t - replica_first)] =
            int8_t(1 - 2 * replica_bit(t, pass.base, rate_word, chips, nh_pattern, nh_index));

    // wiped samples
    std::vector<int8_t> wiped_i(size_t(end - first));
    std::vector<int8_t> wiped_q(size_t(end - first));
    for (int64_t t = first; t < end; ++t) {
        uint32_t nibble = (word_data[size_t(t / 7)] >> (4 * (t % 7))) & 0xF;
        int x_i = (1 - 2 * int(nibble & 1)) * (1 + 2 * int((nibble >> 1) & 1));
        int x_q = (1 - 2 * int((nibble >> 2) & 1)) * (1 + 2 * int((nibble >> 3) & 1));
        int q = int(carrier_phase(t, frequency_word) >> 29);
        wiped_i[size_t(t - first)] = int8_t(x_i * lo_cos(q) + x_q * lo_sin(q));
        wiped_q[size_t(t - first)] = int8_t(x_q * lo_cos(q) - x_i * lo_sin(q));
    }

    PassResult result;
    result.cells.assign(kLanes * kBins, 0);
    result.written.assign(kLanes * kBins, 0);
    result.first_segment_i.assign(kSegments * kLanes, 0);
    result.first_segment_q.assign(kSegments * kLanes, 0);

    std::vector<int32_t> sums_i(kSegments * kLanes);
    std::vector<int32_t> sums_q(kSegments * kLanes);
    std::vector<uint32_t> magnitudes(kLanes * kBins);

    for (int block = 0; block < pass.blocks; ++block) {
        int64_t block_first = first + int64_t(kBlockSamples) * block;

        // lane segment sums
        for (int segment = 0; segment < kSegments; ++segment) {
            int64_t segment_first = block_first + 4 * int64_t(segment_first_clock(segment));
            int64_t segment_end = block_first + 4 * int64_t(segment_first_clock(segment + 1));
            for (int lane = 0; lane < kLanes; ++lane) {
                int32_t sum_i = 0;
                int32_t sum_q = 0;
                const int8_t* sign = &replica[size_t(segment_first - lane - replica_first)];
                const int8_t* in_phase = &wiped_i[size_t(segment_first - first)];
                const int8_t* quadrature = &wiped_q[size_t(segment_first - first)];
                for (int64_t n = 0; n < segment_end - segment_first; ++n) {
                    sum_i += in_phase[n] * sign[n];
                    sum_q += quadrature[n] * sign[n];
                }
                sums_i[segment * kLanes + lane] = sum_i;
                sums_q[segment * kLanes + lane] = sum_q;
            }
        }
        if (block == 0) {
            result.first_segment_i = sums_i;
            result.first_segment_q = sums_q;
        }

        // bins and magnitudes
        for (int lane = 0; lane < kLanes; ++lane) {
            for (int bin = 0; bin < kBins; ++bin) {
                int64_t x_i = 0;
                int64_t x_q = 0;
                for (int segment = 0; segment < kSegments; ++segment) {
                    int64_t p_i, p_q;
                    rotate(sums_i[segment * kLanes + lane], sums_q[segment * kLanes + lane],
                           int(mod(int64_t(2 * bin - 39) * segment, 256)), &p_i, &p_q);
                    x_i += p_i;
                    x_q += p_q;
                }
                magnitudes[lane * kBins + bin] = magnitude(x_i, x_q);
            }
        }

        // drift-following accumulation
        for (int cell = 0; cell < kLanes; ++cell) {
            for (int bin = 0; bin < kBins; ++bin) {
                int source = cell + drift(block, pass.blocks, bin);
                if (source < 0 || source >= kLanes)
                    continue;
                uint32_t value = magnitudes[source * kBins + bin];
                size_t index = size_t(cell * kBins + bin);
                if (block == 0) {
                    result.cells[index] = value;
                    result.written[index] = 1;
                } else {
                    result.cells[index] += value;
                }
            }
        }
    }

    // peak and floor
    for (int cell = kFirstComplete; cell <= kLastComplete; ++cell) {
        for (int bin = 0; bin < kBins; ++bin) {
            uint32_t value = result.cells[size_t(cell * kBins + bin)];
            result.floor += value;
            if (value > result.peak || (cell == kFirstComplete && bin == 0)) {
                result.peak = value;
                result.cell = cell;
                result.bin = bin;
            }
        }
    }
    return result;
}

}
