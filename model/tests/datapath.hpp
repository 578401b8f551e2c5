#ifndef DATAPATH_HPP
#define DATAPATH_HPP

#include <cstdint>
#include <vector>

// independent evaluation of the datapath integers
namespace datapath {

constexpr int kCodeLength = 10230;
constexpr int kPeriodSamples = 20460;
constexpr int kBlockSamples = 204600;
constexpr int kBlockClocks = 51150;
constexpr int kSegments = 32;
constexpr int kLanes = 256;
constexpr int kBins = 40;
constexpr int kFirstComplete = 6;
constexpr int kLastComplete = 249;
constexpr double kSampleRate = 20.46e6;
constexpr double kCarrier = 1268.52e6;

int64_t floor_div(int64_t numerator, int64_t denominator);
int64_t mod(int64_t value, int64_t modulus);
int64_t shift_right(int64_t value, int bits);

// ranging code
struct Register13 {
    int stage[14];
};

Register13 register_from_bits(uint32_t bits);
uint32_t register_bits(const Register13& reg);
void clock_register(Register13& reg, const std::vector<int>& feedback);
const std::vector<int>& g1_feedback();
const std::vector<int>& g2_feedback();
std::vector<uint8_t> code(uint32_t g2_init);

// secded
struct Secded {
    explicit Secded(int data);

    int data_bits;
    int check_bits;
    int code_bits;
    std::vector<int> positions;

    std::vector<uint8_t> encode(const std::vector<uint8_t>& data) const;
    std::vector<uint8_t> data_as_read(const std::vector<uint8_t>& word) const;
    int syndrome(const std::vector<uint8_t>& word) const;
    int parity(const std::vector<uint8_t>& word) const;
};

// front end
int level(int code);
int halfband(const int x[7]);
int two_bit(int y, int threshold, int* sign, int* magnitude);

// carrier and code nco
int32_t carrier_word(int f_h);
uint32_t carrier_phase(int64_t t, int32_t frequency_word);
int lo_cos(int index);
int lo_sin(int index);
uint32_t code_rate_word(int f_h);
int64_t chip_count(int64_t t, int64_t base, uint32_t rate_word);
int replica_bit(int64_t t, int64_t base, uint32_t rate_word, const std::vector<uint8_t>& chips, uint32_t nh_pattern,
                int nh_index);

// transform and accumulation
int segment_first_clock(int segment);
int twiddle_cos(int index);
int twiddle_sin(int index);
void rotate(int64_t sum_i, int64_t sum_q, int index, int64_t* product_i, int64_t* product_q);
uint32_t magnitude(int64_t x_i, int64_t x_q);
int drift(int block, int blocks, int bin);

// pass parameters and report
struct Pass {
    int f_h;
    int64_t base;
    int64_t p0;
    int64_t first_sample;
    int64_t midpoint;
    int blocks;
};

int hypothesis_offset(int hypothesis);
Pass pass(int doppler, int64_t pred_delay, int nh_index, int blocks, int hypothesis, int window);
// units of 1/16 sample
int64_t reported_delay(int64_t base, int64_t midpoint, int cell, int bin);
int reported_frequency(int f_h, int bin);
bool above_threshold(uint64_t peak, uint64_t floor, uint64_t threshold);
bool ranks_before(uint64_t peak_a, uint64_t floor_a, int index_a, uint64_t peak_b, uint64_t floor_b, int index_b);

// whole pass over decoded capture words (29 data bits each)
struct PassResult {
    std::vector<uint32_t> cells;
    std::vector<uint8_t> written;
    std::vector<int32_t> first_segment_i;
    std::vector<int32_t> first_segment_q;
    uint32_t peak = 0;
    int cell = 0;
    int bin = 0;
    uint64_t floor = 0;
};

PassResult run_pass(const std::vector<uint32_t>& word_data, const Pass& pass, const std::vector<uint8_t>& chips,
                    uint32_t nh_pattern, int nh_index);

}

#endif
