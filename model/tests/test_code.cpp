#include <cmath>
#include <cstdlib>
#include <random>
#include <set>

#include "acq_code.hpp"
#include "acq_secded.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

const uint32_t kG2States[] = {0x1FFF, 0x0A5B, 0x1234, 0x0001, 0x1C3E};

std::vector<int8_t> signs(const std::vector<uint8_t>& chips)
{
    std::vector<int8_t> values(chips.size());
    for (size_t k = 0; k < chips.size(); ++k)
        values[k] = int8_t(1 - 2 * chips[k]);
    return values;
}

// periodic correlation of a against b delayed by every lag
std::vector<int32_t> periodic_correlation(const std::vector<int8_t>& a, const std::vector<int8_t>& b)
{
    const size_t length = a.size();
    std::vector<int8_t> doubled(2 * length);
    for (size_t k = 0; k < 2 * length; ++k)
        doubled[k] = b[k % length];

    std::vector<int32_t> result(length);
    for (size_t lag = 0; lag < length; ++lag) {
        const int8_t* shifted = &doubled[lag];
        int32_t sum = 0;
        for (size_t k = 0; k < length; ++k)
            sum += a[k] * shifted[k];
        result[lag] = sum;
    }
    return result;
}

}

TEST(code_g1_reset_state)
{
    acq::Generator g1 = acq::g1_generator();
    CHECK_EQUAL(g1.state(), 0x1FFFu);
    datapath::Register13 reg = datapath::register_from_bits(0x1FFF);

    for (int chip = 0; chip < 8191; ++chip) {
        CHECK_MESSAGE(g1.output() == reg.stage[13], "chip " << chip);
        CHECK_MESSAGE(g1.state() == datapath::register_bits(reg), "chip " << chip);
        if (chip == 8189) {
            // reset point 1111111111100 of the Efficient DBZP GNSS acquisition core thesis, section 3.4.8.2,
            // read with the leftmost character as stage 1 (bit 12)
            CHECK_EQUAL(g1.state(), 0x1FFCu);
            CHECK(datapath::register_bits(reg) == 0x1FFCu);
        }
        g1.clock();
        datapath::clock_register(reg, datapath::g1_feedback());
    }

    // unreset register has period 8191, so the reset shortens it by one state
    CHECK_EQUAL(g1.state(), 0x1FFFu);
}

TEST(code_g1_period_8190)
{
    for (uint32_t g2_init : kG2States) {
        std::vector<uint8_t> chips = acq::b3i_code(g2_init);
        CHECK_EQUAL(chips.size(), size_t(10230));
        if (chips.size() != 10230)
            continue;

        datapath::Register13 g2 = datapath::register_from_bits(g2_init);
        std::vector<uint8_t> g1(10230);
        for (int k = 0; k < 10230; ++k) {
            g1[k] = chips[k] ^ uint8_t(g2.stage[13]);
            datapath::clock_register(g2, datapath::g2_feedback());
        }

        datapath::Register13 reg = datapath::register_from_bits(0x1FFF);
        for (int k = 0; k < 8190; ++k) {
            CHECK_MESSAGE(g1[k] == reg.stage[13], "G2_INIT " << g2_init << " chip " << k);
            datapath::clock_register(reg, datapath::g1_feedback());
        }
        for (int k = 8190; k < 10230; ++k)
            CHECK_MESSAGE(g1[k] == g1[k - 8190], "G2_INIT " << g2_init << " chip " << k);
    }
}

TEST(code_g2_generator)
{
    for (uint32_t g2_init : kG2States) {
        acq::Generator g2 = acq::g2_generator(g2_init);
        datapath::Register13 reg = datapath::register_from_bits(g2_init);
        CHECK_EQUAL(g2.state(), g2_init);
        for (int chip = 0; chip < 10230; ++chip) {
            CHECK_MESSAGE(g2.state() == datapath::register_bits(reg), "G2_INIT " << g2_init << " chip " << chip);
            CHECK_MESSAGE(g2.output() == reg.stage[13], "G2_INIT " << g2_init << " chip " << chip);
            g2.clock();
            datapath::clock_register(reg, datapath::g2_feedback());
        }
    }
}

TEST(code_chips)
{
    std::mt19937 random(11);
    std::vector<uint32_t> states(std::begin(kG2States), std::end(kG2States));
    for (int i = 0; i < 20; ++i)
        states.push_back(1 + random() % 0x1FFF);

    for (uint32_t g2_init : states) {
        std::vector<uint8_t> chips = acq::b3i_code(g2_init);
        std::vector<uint8_t> expected = datapath::code(g2_init);
        CHECK_MESSAGE(chips == expected, "G2_INIT " << g2_init);
    }
}

TEST(code_preferred_pair)
{
    // a preferred pair has the cross-correlation values -1, -129 and 127 over 8191 chips
    acq::Generator g1 = acq::g1_generator();
    acq::Generator g2 = acq::g2_generator(0x1FFF);
    std::vector<int8_t> a(8191), b(8191);
    for (int k = 0; k < 8191; ++k) {
        a[k] = int8_t(1 - 2 * g1.output());
        b[k] = int8_t(1 - 2 * g2.output());
        g1.clock();
        g2.clock();
    }

    std::set<int32_t> values;
    for (int32_t value : periodic_correlation(a, b))
        values.insert(value);
    CHECK(values == std::set<int32_t>({-129, -1, 127}));
}

TEST(code_balance)
{
    // chips 0..8189 are one G1 period against 8,190 chips of G2, within one chip of the Gold values
    const std::set<int> gold_part = {-130, -128, -2, 0, 126, 128};
    // the 2,040-chip remainder is a partial period, so the whole code is held to 4 sigma of a random sequence
    const int whole_limit = int(4 * std::sqrt(10230.0));

    for (uint32_t g2_init : kG2States) {
        std::vector<uint8_t> chips = acq::b3i_code(g2_init);
        if (!CHECK_EQUAL(chips.size(), size_t(10230)))
            continue;
        int part = 0, whole = 0;
        for (int k = 0; k < 10230; ++k) {
            int value = 1 - 2 * chips[k];
            whole += value;
            if (k < 8190)
                part += value;
        }
        CHECK_MESSAGE(gold_part.count(part) == 1, "G2_INIT " << g2_init << " sum of chips 0..8189 " << part);
        CHECK_MESSAGE(std::abs(whole) <= whole_limit, "G2_INIT " << g2_init << " sum " << whole);
    }
}

TEST(code_correlation)
{
    // 0.06 is six standard deviations of a random 10,230-chip sequence
    const int limit = int(0.06 * 10230);
    const uint32_t states[] = {0x1FFF, 0x0A5B, 0x1234};

    std::vector<std::vector<int8_t>> codes;
    for (uint32_t g2_init : states)
        codes.push_back(signs(acq::b3i_code(g2_init)));

    for (size_t i = 0; i < codes.size(); ++i) {
        std::vector<int32_t> auto_correlation = periodic_correlation(codes[i], codes[i]);
        CHECK_EQUAL(auto_correlation[0], 10230);
        int side = 0;
        for (size_t lag = 1; lag < auto_correlation.size(); ++lag)
            side = std::max(side, std::abs(auto_correlation[lag]));
        CHECK_MESSAGE(side <= limit, "G2_INIT " << states[i] << " sidelobe " << side);

        for (size_t j = i + 1; j < codes.size(); ++j) {
            int cross = 0;
            for (int32_t value : periodic_correlation(codes[i], codes[j]))
                cross = std::max(cross, std::abs(value));
            CHECK_MESSAGE(cross <= limit, "G2_INIT " << states[i] << " and " << states[j] << " cross " << cross);
        }
    }
}

TEST(code_ram_layout)
{
    datapath::Secded secded(32);
    for (uint32_t g2_init : {0x1FFFu, 0x0A5Bu}) {
        std::vector<uint8_t> chips = acq::b3i_code(g2_init);
        auto words = acq::code_ram_words(chips);
        CHECK_EQUAL(words.size(), size_t(320));

        for (int word = 0; word < 320; ++word) {
            uint32_t expected = 0;
            for (int bit = 0; bit < 32; ++bit) {
                int chip = 32 * word + bit;
                if (chip < 10230 && chips[chip])
                    expected |= 1u << bit;
            }
            CHECK_MESSAGE(words[word] == expected, "word " << word);

            std::vector<uint8_t> data(32);
            for (int bit = 0; bit < 32; ++bit)
                data[bit] = (expected >> bit) & 1;
            std::vector<uint8_t> code = secded.encode(data);
            uint64_t stored = 0;
            for (int position = 0; position < 39; ++position)
                stored |= uint64_t(code[position]) << position;
            CHECK_MESSAGE(acq::code_ram_stored_word(expected) == stored, "word " << word);
        }
    }
}
