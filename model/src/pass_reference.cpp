#include "acq_pass.hpp"

#include "acq_secded.hpp"

namespace acq {

PassResult run_pass_reference(const Capture& capture, const PassSetup& setup, std::vector<uint32_t>* cells,
                              PassObserver* observer)
{
    PassResult result;
    const PassParameters& pass = setup.pass;
    if (pass.blocks <= 0 || pass.first_sample + int64_t(kBlockSamples) * pass.blocks > capture.samples()) {
        result.error = true;
        if (cells)
            cells->assign(kLanes * kBins, 0);
        return result;
    }

    // replay decode of every word
    std::vector<uint32_t> data(capture.words());
    for (int word = 0; word < capture.words(); ++word) {
        WideWord stored{capture.stored_word(word), 0};
        EccResult decoded = Secded::decode_reference(29, stored);
        data[word] = static_cast<uint32_t>(decoded.data[0]);
        if (decoded.outcome == EccOutcome::corrected)
            ++result.ecc.corrected[sram_side(word)];
        else if (decoded.outcome == EccOutcome::uncorrectable)
            ++result.ecc.uncorrectable[sram_side(word)];
    }

    std::vector<uint32_t> accumulated(kLanes * kBins, 0);
    std::vector<uint32_t> magnitudes(kLanes * kBins);
    std::vector<int64_t> sums_i(kSegments * kLanes);
    std::vector<int64_t> sums_q(kSegments * kLanes);

    for (int block = 0; block < pass.blocks; ++block) {
        int64_t block_first = block_first_sample(pass.first_sample, block);
        for (int segment = 0; segment < kSegments; ++segment) {
            int64_t first = block_first + 4 * int64_t(segment_first_clock(segment));
            int64_t clocks = segment_clocks(segment);
            int64_t* row_i = &sums_i[segment * kLanes];
            int64_t* row_q = &sums_q[segment * kLanes];
            for (int lane = 0; lane < kLanes; ++lane) {
                row_i[lane] = 0;
                row_q[lane] = 0;
            }

            for (int64_t t = first; t < first + 4 * clocks; ++t) {
                uint8_t nibbles[kSamplesPerWord];
                unpack_word_data(data[t / kSamplesPerWord], nibbles, nullptr);
                uint8_t nibble = nibbles[t % kSamplesPerWord];
                int index = phase_index(carrier_phase(t, pass.frequency_word));
                Wiped wiped = wipe(nibble_in_phase(nibble), nibble_quadrature(nibble), index);
                for (int lane = 0; lane < kLanes; ++lane) {
                    int replica = replica_bit(t - lane, pass.base, pass.rate_word, setup.code, setup.nh_pattern,
                                              setup.nh_index);
                    int sign = 1 - 2 * replica;
                    row_i[lane] += wiped.in_phase * sign;
                    row_q[lane] += wiped.quadrature * sign;
                }
            }

            if (observer) {
                std::vector<int32_t> narrow_i(row_i, row_i + kLanes);
                std::vector<int32_t> narrow_q(row_q, row_q + kLanes);
                observer->segment(block, segment, narrow_i.data(), narrow_q.data());
            }
        }

        for (int lane = 0; lane < kLanes; ++lane) {
            int32_t lane_i[kSegments];
            int32_t lane_q[kSegments];
            for (int segment = 0; segment < kSegments; ++segment) {
                lane_i[segment] = static_cast<int32_t>(sums_i[segment * kLanes + lane]);
                lane_q[segment] = static_cast<int32_t>(sums_q[segment * kLanes + lane]);
            }
            for (int bin = 0; bin < kBins; ++bin)
                magnitudes[cell_index(lane, bin)] = magnitude(transform_bin(lane_i, lane_q, bin));
        }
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
