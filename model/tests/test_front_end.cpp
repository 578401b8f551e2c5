#include <algorithm>
#include <array>
#include <cstdlib>
#include <random>

#include "acq_engine.hpp"
#include "acq_model.h"
#include "acq_stages.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

uint32_t expected_nibble(const int codes[7], int threshold)
{
    int in_phase[7], quadrature[7];
    for (int i = 0; i < 7; ++i) {
        in_phase[i] = datapath::level(codes[i] >> 3);
        quadrature[i] = datapath::level(codes[i] & 7);
    }
    int sign_i, magnitude_i, sign_q, magnitude_q;
    datapath::two_bit(datapath::halfband(in_phase), threshold, &sign_i, &magnitude_i);
    datapath::two_bit(datapath::halfband(quadrature), threshold, &sign_q, &magnitude_q);
    return uint32_t(sign_i | magnitude_i << 1 | sign_q << 2 | magnitude_q << 3);
}

}

TEST(front_end_levels_and_halfband)
{
    for (int code = 0; code < 8; ++code)
        CHECK_EQUAL(acq::input_level(code), 2 * code - 7);

    int largest = 0;
    int codes[7];
    for (int index = 0; index < (1 << 21); ++index) {
        int levels[7];
        for (int i = 0; i < 7; ++i) {
            codes[i] = (index >> (3 * i)) & 7;
            levels[i] = datapath::level(codes[i]);
        }
        int y = acq::halfband_output(levels);
        int expected = datapath::halfband(levels);
        CHECK_MESSAGE(y == expected, "input index " << index << ": " << y << " against " << expected);
        largest = std::max(largest, std::abs(expected));
    }
    CHECK_EQUAL(largest, 252);

    // single taps catch a shifted window
    const int taps[7] = {-1, 0, 9, 16, 9, 0, -1};
    for (int position = 0; position < 7; ++position) {
        int levels[7] = {0, 0, 0, 0, 0, 0, 0};
        levels[position] = 1;
        CHECK_MESSAGE(acq::halfband_output(levels) == taps[position], "tap " << position);
    }
    int ramp[7] = {1, 2, 3, 4, 5, 6, 7};
    CHECK_EQUAL(acq::halfband_output(ramp), -1 + 27 + 64 + 45 - 7);
}

TEST(front_end_requantizer)
{
    for (int threshold = 0; threshold < 256; ++threshold) {
        for (int y = -252; y <= 252; ++y) {
            int sign, magnitude;
            int value = datapath::two_bit(y, threshold, &sign, &magnitude);
            acq::TwoBit sample = acq::requantize(y, threshold);
            CHECK_MESSAGE(sample.sign == bool(sign) && sample.magnitude == bool(magnitude),
                          "y " << y << " threshold " << threshold);
            CHECK_MESSAGE(acq::two_bit_value(sample) == value, "y " << y << " threshold " << threshold);
        }
    }
}

TEST(front_end_nibble_layout)
{
    for (int bits = 0; bits < 16; ++bits) {
        acq::TwoBit in_phase{bool(bits & 1), bool(bits & 2)};
        acq::TwoBit quadrature{bool(bits & 4), bool(bits & 8)};
        uint8_t nibble = acq::sample_nibble(in_phase, quadrature);
        CHECK_EQUAL(int(nibble), bits);
        CHECK_EQUAL(acq::nibble_in_phase(nibble), (1 - 2 * (bits & 1)) * (1 + 2 * ((bits >> 1) & 1)));
        CHECK_EQUAL(acq::nibble_quadrature(nibble), (1 - 2 * ((bits >> 2) & 1)) * (1 + 2 * ((bits >> 3) & 1)));
    }
}

TEST(front_end_decimated_sample)
{
    std::mt19937 random(31);
    for (int trial = 0; trial < 200000; ++trial) {
        int codes[7];
        uint8_t bytes[7];
        for (int i = 0; i < 7; ++i) {
            codes[i] = int(random() & 63);
            bytes[i] = uint8_t(codes[i]);
        }
        int threshold = int(random() % 200);
        CHECK_MESSAGE(acq::decimated_sample(bytes, threshold) == expected_nibble(codes, threshold),
                      "trial " << trial);
    }
}

TEST(capture_word_packing)
{
    std::mt19937 random(32);
    for (int trial = 0; trial < 5000; ++trial) {
        uint8_t nibbles[7];
        uint32_t expected = 0;
        for (int i = 0; i < 7; ++i) {
            nibbles[i] = uint8_t(random() & 15);
            expected |= uint32_t(nibbles[i]) << (4 * i);
        }
        bool first = trial % 5 == 0;
        if (first)
            expected |= 1u << 28;
        uint32_t data = acq::pack_word_data(nibbles, first);
        CHECK_EQUAL(data, expected);

        uint8_t unpacked[7];
        bool unpacked_first = !first;
        acq::unpack_word_data(data, unpacked, &unpacked_first);
        CHECK(unpacked_first == first);
        for (int i = 0; i < 7; ++i)
            CHECK_EQUAL(int(unpacked[i]), int(nibbles[i]));
    }

    for (int64_t word : {0LL, 1LL, 2LL, 3LL, 1000001LL, 4194302LL, 4194303LL}) {
        CHECK_EQUAL(acq::sram_side(word), int(word & 1));
        CHECK_EQUAL(acq::sram_address(word), word >> 1);
    }
}

TEST(replay_gearbox)
{
    std::mt19937 random(33);
    acq::Gearbox gearbox;
    std::vector<uint8_t> samples;
    std::vector<uint8_t> regrouped;
    for (int word = 0; word < 4000; ++word) {
        uint32_t data = random() & 0x0FFFFFFF;
        if (word == 0)
            data |= 1u << 28;
        for (int i = 0; i < 7; ++i)
            samples.push_back(uint8_t((data >> (4 * i)) & 15));
        gearbox.push(data);

        std::array<uint8_t, 4> clock;
        while (gearbox.pop(clock))
            regrouped.insert(regrouped.end(), clock.begin(), clock.end());
        CHECK_EQUAL(size_t(gearbox.pending()), samples.size() - regrouped.size());
    }
    CHECK_EQUAL(regrouped.size(), size_t(4000 * 7));
    CHECK(regrouped == samples);
}

TEST(capture_words_from_synthesizer)
{
    const int words = 3000;
    const int threshold = 61;
    acq_synth_reset();
    CHECK_EQUAL(acq_synth_set("cn0_dbhz", 60.0), 0);
    CHECK_EQUAL(acq_synth_set("doppler_hz", 1234.0), 0);
    CHECK_EQUAL(acq_synth_set("delay", 3210.25), 0);
    CHECK_EQUAL(acq_synth_set("noise_seed", 5.0), 0);
    CHECK_EQUAL(acq_synth_set("no_such_key", 1.0), -1);

    acq_model_reset();
    acq_model_write_reg(acq::reg::kCaptureWords, words);
    acq_model_write_reg(acq::reg::kRequantThreshold, threshold);

    // the capture needs input samples -3 to 14 w + 1
    CHECK_EQUAL(acq_synth_build(-2, 14 * words + 4), 0);
    CHECK_EQUAL(acq_model_capture(), -1);
    CHECK_EQUAL(acq_synth_build(-3, 14 * words + 4), 0);
    CHECK_EQUAL(acq_model_capture(), -1);
    CHECK_EQUAL(acq_synth_build(-3, 14 * words + 5), 0);
    CHECK_EQUAL(acq_model_capture(), 0);

    std::vector<int> codes(14 * words + 5);
    for (int64_t n = -3; n <= 14 * words + 1; ++n)
        codes[size_t(n + 3)] = acq_synth_fe_code(n);

    // codes independent of the built range
    CHECK_EQUAL(acq_synth_build(10000, 777), 0);
    for (int64_t n = 10000; n < 10777; ++n)
        CHECK_MESSAGE(acq_synth_fe_code(n) == codes[size_t(n + 3)], "input sample " << n);

    datapath::Secded secded(29);
    int levels_seen = 0;
    for (int word = 0; word < words; ++word) {
        std::vector<uint8_t> data(29, 0);
        for (int i = 0; i < 7; ++i) {
            int64_t t = 7 * int64_t(word) + i;
            uint32_t nibble = expected_nibble(&codes[size_t(2 * t - 3 + 3)], threshold);
            levels_seen |= 1 << nibble;
            for (int bit = 0; bit < 4; ++bit)
                data[4 * i + bit] = uint8_t((nibble >> bit) & 1);
        }
        data[28] = word == 0;
        std::vector<uint8_t> code = secded.encode(data);
        uint64_t expected = 0;
        for (int position = 0; position < 36; ++position)
            expected |= uint64_t(code[position]) << position;
        CHECK_MESSAGE(uint64_t(acq_model_capture_word(word)) == expected, "word " << word);
    }
    CHECK_EQUAL(levels_seen, 0xFFFF);
}
