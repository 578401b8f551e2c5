#include "acq_pass.hpp"

#include <algorithm>
#include <cstring>

#include "acq_code.hpp"
#include "acq_secded.hpp"

namespace acq {

namespace {

constexpr uint64_t kStoredMask = (uint64_t(1) << 36) - 1;
constexpr int kChunkWords = 8192;

// lanes add in 16 bits over runs of at most 3,200 samples, so a sum stays within 9 * 3200 = 28,800
constexpr int kLaneRun = 3200;
constexpr int kTile = 32;

typedef int16_t Vector16 __attribute__((vector_size(16)));

struct WipeTable {
    int16_t in_phase[8][16];
    int16_t quadrature[8][16];

    WipeTable()
    {
        for (int index = 0; index < 8; ++index) {
            for (int nibble = 0; nibble < 16; ++nibble) {
                Wiped wiped = wipe(nibble_in_phase(static_cast<uint8_t>(nibble)),
                                   nibble_quadrature(static_cast<uint8_t>(nibble)), index);
                in_phase[index][nibble] = static_cast<int16_t>(wiped.in_phase);
                quadrature[index][nibble] = static_cast<int16_t>(wiped.quadrature);
            }
        }
    }
};

const WipeTable& wipe_table()
{
    static const WipeTable table;
    return table;
}

struct TwiddleTable {
    int32_t cos_value[kBins][kSegments];
    int32_t sin_value[kBins][kSegments];

    TwiddleTable()
    {
        for (int bin = 0; bin < kBins; ++bin) {
            for (int segment = 0; segment < kSegments; ++segment) {
                int index = twiddle_index(bin, segment);
                cos_value[bin][segment] = twiddle_cos(index);
                sin_value[bin][segment] = twiddle_sin(index);
            }
        }
    }
};

const TwiddleTable& twiddle_table()
{
    static const TwiddleTable table;
    return table;
}

inline Vector16 load16(const int16_t* source)
{
    Vector16 value;
    std::memcpy(&value, source, sizeof(value));
    return value;
}

// masks[u] is -1 where r0(first + count - 1 - u) is 0, for u = 0 .. count + 254
void fill_replica_masks(const PassSetup& setup, int64_t first, int count, int16_t* masks)
{
    const PassParameters& pass = setup.pass;
    int64_t start = first - (kLanes - 1);
    int total = count + kLanes - 1;

    int64_t accumulator = replica_phase(start, pass.base, pass.rate_word);
    int64_t chips = accumulator >> 32;
    uint64_t fraction = static_cast<uint64_t>(accumulator) & 0xFFFFFFFFu;
    int64_t period = floor_divide(chips, kCodeLength);
    int chip = static_cast<int>(chips - period * kCodeLength);
    int secondary = static_cast<int>(positive_modulo(setup.nh_index + period, kSecondaryLength));
    int secondary_bit = (setup.nh_pattern >> secondary) & 1;
    const uint8_t* code = setup.code.data();

    for (int i = 0; i < total; ++i) {
        masks[total - 1 - i] = (code[chip] ^ secondary_bit) ? 0 : -1;
        fraction += pass.rate_word;
        if (fraction >> 32) {
            fraction &= 0xFFFFFFFFu;
            if (++chip == kCodeLength) {
                chip = 0;
                if (++secondary == kSecondaryLength)
                    secondary = 0;
                secondary_bit = (setup.nh_pattern >> secondary) & 1;
            }
        }
    }
}

// adds one run of samples into every lane sum
void lane_run(const int16_t* wiped_i, const int16_t* wiped_q, const int16_t* masks, int count, int32_t* sums_i,
              int32_t* sums_q, Vector16* splats)
{
    int32_t total_i = 0;
    int32_t total_q = 0;
    for (int i = 0; i < count; ++i) {
        int16_t wi = wiped_i[i];
        int16_t wq = wiped_q[i];
        total_i += wi;
        total_q += wq;
        splats[2 * i] = Vector16{wi, wi, wi, wi, wi, wi, wi, wi};
        splats[2 * i + 1] = Vector16{wq, wq, wq, wq, wq, wq, wq, wq};
    }

    for (int tile = 0; tile < kLanes; tile += kTile) {
        Vector16 in_phase0 = {}, in_phase1 = {}, in_phase2 = {}, in_phase3 = {};
        Vector16 quadrature0 = {}, quadrature1 = {}, quadrature2 = {}, quadrature3 = {};
        for (int i = 0; i < count; ++i) {
            const int16_t* row = masks + (count - 1 - i) + tile;
            Vector16 splat_i = splats[2 * i];
            Vector16 splat_q = splats[2 * i + 1];
            Vector16 mask0 = load16(row);
            Vector16 mask1 = load16(row + 8);
            Vector16 mask2 = load16(row + 16);
            Vector16 mask3 = load16(row + 24);
            in_phase0 += splat_i & mask0;
            in_phase1 += splat_i & mask1;
            in_phase2 += splat_i & mask2;
            in_phase3 += splat_i & mask3;
            quadrature0 += splat_q & mask0;
            quadrature1 += splat_q & mask1;
            quadrature2 += splat_q & mask2;
            quadrature3 += splat_q & mask3;
        }

        // masked sums count the +1 replica samples only, so S = 2 * masked - total
        const Vector16 in_phase[4] = {in_phase0, in_phase1, in_phase2, in_phase3};
        const Vector16 quadrature[4] = {quadrature0, quadrature1, quadrature2, quadrature3};
        for (int part = 0; part < 4; ++part) {
            for (int element = 0; element < 8; ++element) {
                int lane = tile + 8 * part + element;
                sums_i[lane] += 2 * static_cast<int32_t>(in_phase[part][element]) - total_i;
                sums_q[lane] += 2 * static_cast<int32_t>(quadrature[part][element]) - total_q;
            }
        }
    }
}

void transform_block(const std::vector<int32_t>& sums_i, const std::vector<int32_t>& sums_q,
                     std::vector<uint32_t>& magnitudes)
{
    const TwiddleTable& twiddles = twiddle_table();
    int32_t bin_i[kLanes];
    int32_t bin_q[kLanes];
    for (int bin = 0; bin < kBins; ++bin) {
        for (int lane = 0; lane < kLanes; ++lane) {
            bin_i[lane] = 0;
            bin_q[lane] = 0;
        }
        for (int segment = 0; segment < kSegments; ++segment) {
            int32_t tc = twiddles.cos_value[bin][segment];
            int32_t ts = twiddles.sin_value[bin][segment];
            const int32_t* row_i = &sums_i[segment * kLanes];
            const int32_t* row_q = &sums_q[segment * kLanes];
            for (int lane = 0; lane < kLanes; ++lane) {
                bin_i[lane] += (row_i[lane] * tc + row_q[lane] * ts + 2048) >> 12;
                bin_q[lane] += (row_q[lane] * tc - row_i[lane] * ts + 2048) >> 12;
            }
        }
        for (int lane = 0; lane < kLanes; ++lane) {
            int64_t power = static_cast<int64_t>(bin_i[lane]) * bin_i[lane] +
                            static_cast<int64_t>(bin_q[lane]) * bin_q[lane];
            power >>= kMagnitudeShift;
            magnitudes[cell_index(lane, bin)] = power > kMagnitudeLimit ? kMagnitudeLimit : static_cast<uint32_t>(power);
        }
    }
}

}

void PassObserver::segment(int, int, const int32_t*, const int32_t*) {}

void PassObserver::block(int, const std::vector<uint32_t>&) {}

void Capture::clear()
{
    stored_.clear();
    replay_.clear();
    flipped_.clear();
}

bool Capture::build(const CodeSource& source, int words, int threshold)
{
    clear();
    if (words <= 0)
        return true;

    int level[8];
    for (int code = 0; code < 8; ++code)
        level[code] = input_level(code);

    std::vector<uint32_t> data(words);
    std::vector<uint8_t> codes;
    for (int first = 0; first < words; first += kChunkWords) {
        int last = std::min(words, first + kChunkWords);
        int64_t first_input = 14 * static_cast<int64_t>(first) - 3;
        int64_t count = 14 * static_cast<int64_t>(last - first) + 5;
        codes.resize(count);
        if (!source(first_input, count, codes.data())) {
            clear();
            return false;
        }

        for (int word = first; word < last; ++word) {
            uint8_t nibbles[kSamplesPerWord];
            for (int i = 0; i < kSamplesPerWord; ++i) {
                const uint8_t* tap = &codes[14 * (word - first) + 2 * i];
                int y_i = -level[tap[0] >> 3] + 9 * level[tap[2] >> 3] + 16 * level[tap[3] >> 3] +
                          9 * level[tap[4] >> 3] - level[tap[6] >> 3];
                int y_q = -level[tap[0] & 7] + 9 * level[tap[2] & 7] + 16 * level[tap[3] & 7] +
                          9 * level[tap[4] & 7] - level[tap[6] & 7];
                nibbles[i] = sample_nibble(requantize(y_i, threshold), requantize(y_q, threshold));
            }
            data[word] = pack_word_data(nibbles, word == 0);
        }
    }

    stored_.resize(words);
    const Secded& ecc = capture_code();
    for (int word = 0; word < words; ++word)
        stored_[word] = ecc.encode64(data[word]);
    replay_ = std::move(data);
    return true;
}

void Capture::flip(int word, uint64_t mask)
{
    if (word < 0 || word >= words())
        return;
    stored_[word] ^= mask & kStoredMask;
    replay_[word] = static_cast<uint32_t>(capture_code().decode64(stored_[word]).data[0]);
    if (std::find(flipped_.begin(), flipped_.end(), word) == flipped_.end())
        flipped_.push_back(word);
}

EccCounts Capture::pass_ecc() const
{
    EccCounts counts;
    for (int word : flipped_) {
        EccOutcome outcome = capture_code().decode64(stored_[word]).outcome;
        if (outcome == EccOutcome::corrected)
            ++counts.corrected[sram_side(word)];
        else if (outcome == EccOutcome::uncorrectable)
            ++counts.uncorrectable[sram_side(word)];
    }
    return counts;
}

PassSetup pass_setup(const Satellite& satellite, const std::vector<uint8_t>& code, int hypothesis, int window)
{
    PassSetup setup;
    setup.pass = pass_parameters(satellite, hypothesis, window);
    setup.code = code;
    setup.nh_pattern = satellite.nh_pattern & 0xFFFFF;
    setup.nh_index = satellite.pred_nh_index;
    return setup;
}

PassSetup pass_setup(const Satellite& satellite, int hypothesis, int window)
{
    return pass_setup(satellite, b3i_code(satellite.g2_init), hypothesis, window);
}

bool pass_fits(const Capture& capture, const PassParameters& pass)
{
    return pass.blocks > 0 && pass_end_sample(pass) <= capture.samples();
}

PassResult run_pass(const Capture& capture, const PassSetup& setup, std::vector<uint32_t>* cells,
                    PassObserver* observer)
{
    PassResult result;
    const PassParameters& pass = setup.pass;
    if (!pass_fits(capture, pass)) {
        result.error = true;
        if (cells)
            cells->assign(kLanes * kBins, 0);
        return result;
    }
    result.ecc = capture.pass_ecc();

    const WipeTable& table = wipe_table();
    std::vector<int32_t> sums_i(kSegments * kLanes);
    std::vector<int32_t> sums_q(kSegments * kLanes);
    std::vector<uint32_t> magnitudes(kLanes * kBins);
    std::vector<uint32_t> accumulated(kLanes * kBins, 0);
    std::vector<int16_t> wiped_i(kLaneRun);
    std::vector<int16_t> wiped_q(kLaneRun);
    std::vector<int16_t> masks(kLaneRun + kLanes);
    std::vector<Vector16> splats(2 * kLaneRun);
    uint32_t frequency_word = static_cast<uint32_t>(pass.frequency_word);

    for (int block = 0; block < pass.blocks; ++block) {
        int64_t block_first = block_first_sample(pass.first_sample, block);
        std::fill(sums_i.begin(), sums_i.end(), 0);
        std::fill(sums_q.begin(), sums_q.end(), 0);

        for (int segment = 0; segment < kSegments; ++segment) {
            int64_t first = block_first + kSamplesPerClock * static_cast<int64_t>(segment_first_clock(segment));
            int64_t end = block_first + kSamplesPerClock * static_cast<int64_t>(segment_first_clock(segment + 1));
            int32_t* row_i = &sums_i[segment * kLanes];
            int32_t* row_q = &sums_q[segment * kLanes];

            for (int64_t run = first; run < end; run += kLaneRun) {
                int count = static_cast<int>(std::min<int64_t>(kLaneRun, end - run));
                for (int i = 0; i < count; ++i) {
                    int64_t t = run + i;
                    uint8_t nibble = (capture.replay_data(static_cast<int>(t / kSamplesPerWord)) >>
                                      (4 * (t % kSamplesPerWord))) & 15;
                    int index = static_cast<int>((static_cast<uint32_t>(t) * frequency_word) >> 29);
                    wiped_i[i] = table.in_phase[index][nibble];
                    wiped_q[i] = table.quadrature[index][nibble];
                }
                fill_replica_masks(setup, run, count, masks.data());
                lane_run(wiped_i.data(), wiped_q.data(), masks.data(), count, row_i, row_q, splats.data());
            }
            if (observer)
                observer->segment(block, segment, row_i, row_q);
        }

        transform_block(sums_i, sums_q, magnitudes);
        if (observer)
            observer->block(block, magnitudes);
        accumulate_block(accumulated, magnitudes, block, pass.blocks);
    }

    result.peak = find_peak(accumulated);
    if (cells)
        *cells = std::move(accumulated);
    return result;
}

}
