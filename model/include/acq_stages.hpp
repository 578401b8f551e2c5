#ifndef ACQ_STAGES_HPP
#define ACQ_STAGES_HPP

#include <array>
#include <cstdint>
#include <vector>

namespace acq {

constexpr int kLanes = 256;
constexpr int kBins = 40;
constexpr int kSegments = 32;
constexpr int kSamplesPerClock = 4;
constexpr int kBlockSamples = 204600;
constexpr int kBlockClocks = 51150;
constexpr int kCodeLength = 10230;
constexpr int kPeriodSamples = 20460;
constexpr int kSecondaryLength = 20;
// a quarter chip, so every lane tests B + j - 1/2 at every Doppler
constexpr int64_t kStartPhase = int64_t(1) << 30;
constexpr int kSamplesPerWord = 7;
constexpr int kFullCaptureWords = 4194304;
constexpr int kFirstCompleteCell = 6;
constexpr int kLastCompleteCell = 249;
constexpr int kCompleteCells = 9760;
constexpr int kHypotheses = 4;
constexpr int kWindows = 84;
constexpr int kSearchPasses = 336;
constexpr int kMapEntries = 512;
constexpr int kMaxConfirmationRuns = 17;
constexpr int kCodeRamWords = 320;
constexpr uint32_t kMagnitudeLimit = (1u << 24) - 1;
constexpr int kMagnitudeShift = 4;

// bit i is secondary chip i, 00000100110101001110
constexpr uint32_t kB3iSecondaryCode = 0x72B20;

constexpr double kInputRate = 40.92e6;
constexpr double kSampleRate = 20.46e6;
constexpr double kChipRate = 10.23e6;
constexpr double kCarrierFrequency = 1268.52e6;

int64_t floor_divide(int64_t numerator, int64_t denominator);
int64_t positive_modulo(int64_t value, int64_t modulus);

// front end
int input_level(int code);
int halfband_output(const int levels[7]);

struct TwoBit {
    bool sign;
    bool magnitude;
};

TwoBit requantize(int y, int threshold);
int two_bit_value(TwoBit sample);

// nibble bit 0 I sign, 1 I magnitude, 2 Q sign, 3 Q magnitude
uint8_t sample_nibble(TwoBit in_phase, TwoBit quadrature);
int nibble_in_phase(uint8_t nibble);
int nibble_quadrature(uint8_t nibble);
uint8_t decimated_sample(const uint8_t codes[7], int threshold);

// capture word
uint32_t pack_word_data(const uint8_t nibbles[7], bool first_word);
void unpack_word_data(uint32_t data, uint8_t nibbles[7], bool* first_word);
int sram_side(int64_t word);
int64_t sram_address(int64_t word);

class Gearbox {
public:
    void push(uint32_t word_data);
    bool pop(std::array<uint8_t, 4>& samples);
    int pending() const { return static_cast<int>(queue_.size()) - head_; }

private:
    std::vector<uint8_t> queue_;
    int head_ = 0;
};

// carrier
int32_t carrier_word(int f_h);
uint32_t carrier_phase(int64_t t, int32_t frequency_word);
int phase_index(uint32_t theta);
int lo_cos(int index);
int lo_sin(int index);

struct Wiped {
    int in_phase;
    int quadrature;
};

Wiped wipe(int x_in_phase, int x_quadrature, int index);

// replica
uint32_t code_rate_word(int f_h);
int64_t replica_phase(int64_t t, int64_t base, uint32_t rate_word);
int64_t chip_count(int64_t t, int64_t base, uint32_t rate_word);
int replica_bit(int64_t t, int64_t base, uint32_t rate_word, const std::vector<uint8_t>& code,
                uint32_t nh_pattern, int nh_index);

// blocks and segments
int segment_first_clock(int segment);
int segment_clocks(int segment);
int64_t block_first_sample(int64_t first_block_sample, int block);

// transform
int twiddle_cos(int index);
int twiddle_sin(int index);
int twiddle_index(int bin, int segment);

struct Complex32 {
    int32_t in_phase;
    int32_t quadrature;
};

Complex32 rotate_segment(int32_t sum_i, int32_t sum_q, int index);
Complex32 transform_bin(const int32_t sums_i[kSegments], const int32_t sums_q[kSegments], int bin);
uint32_t magnitude(Complex32 bin_sum);

// accumulation
int drift(int block, int blocks, int bin);
void accumulate_block(std::vector<uint32_t>& cells, const std::vector<uint32_t>& magnitudes, int block,
                      int blocks);

inline int cell_index(int cell, int bin) { return cell * kBins + bin; }

struct Peak {
    uint32_t peak = 0;
    int cell = 0;
    int bin = 0;
    uint64_t floor = 0;
};

Peak find_peak(const std::vector<uint32_t>& cells);
bool above_threshold(uint32_t peak, uint64_t floor, uint32_t threshold);
bool ranks_before(uint32_t peak_a, uint64_t floor_a, int index_a, uint32_t peak_b, uint64_t floor_b,
                  int index_b);

// pass parameters
struct Satellite {
    uint32_t g2_init = 0;
    int doppler = 0;
    uint32_t nh_pattern = 0;
    int64_t pred_delay = 0;
    int pred_nh_index = 0;
    int blocks = 142;
};

struct PassParameters {
    int hypothesis = 0;
    int window = 0;
    int f_h = 0;
    int64_t base = 0;
    int64_t p0 = 0;
    int64_t first_sample = 0;
    int64_t midpoint = 0;
    int blocks = 0;
    int32_t frequency_word = 0;
    uint32_t rate_word = 0;
};

int hypothesis_offset(int hypothesis);
PassParameters pass_parameters(const Satellite& satellite, int hypothesis, int window);
int pass_index(int hypothesis, int window);
int64_t pass_end_sample(const PassParameters& pass);

// units of 1/16 sample
int64_t reported_delay(int64_t base, int64_t midpoint, int cell, int bin);
int reported_frequency(int f_h, int bin);

}

#endif
