#include <cmath>
#include <complex>
#include <random>

#include "acq_code.hpp"
#include "acq_stages.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

const long double kPi = 3.141592653589793238462643383279502884L;
const long double kTwo32 = 4294967296.0L;

std::vector<int> frequencies()
{
    std::vector<int> values = {0, 1, -1, 25, -25, 487, 500, -500, 1500, -1500, 2000, -2000, 3499, -3500,
                               12345, -12345, 32767 + 1500, -32768 - 1500};
    std::mt19937 random(41);
    for (int i = 0; i < 200; ++i)
        values.push_back(int(random() % 68536) - 34268);
    return values;
}

std::vector<int64_t> sample_times()
{
    std::vector<int64_t> values = {0, 1, 2, 3, 4, 7, 1000, 204599, 204600, 14680064, 29360127, 29360128};
    std::mt19937_64 random(42);
    for (int i = 0; i < 100; ++i)
        values.push_back(int64_t(random() % 29360128));
    return values;
}

// difference of two phases in cycles, folded to [-0.5, 0.5)
long double cycle_difference(long double a, long double b)
{
    long double difference = a - b;
    return difference - std::floor(difference + 0.5L);
}

}

TEST(carrier_frequency_word)
{
    const long double exact_constant = 281474976710656.0L / 20.46e6L;
    const long double constant_error = std::fabs(13757330.0L - exact_constant) / 65536.0L;
    CHECK(std::fabs(13757330.0L - exact_constant) < 0.5L);

    for (int f_h : frequencies()) {
        int32_t word = acq::carrier_word(f_h);
        CHECK_MESSAGE(word == datapath::carrier_word(f_h), "f_h " << f_h);
        long double exact = f_h * kTwo32 / 20.46e6L;
        CHECK_MESSAGE(std::fabs(word - exact) <= 0.5L + std::fabs(f_h) * constant_error + 1e-9L,
                      "f_h " << f_h << ": F " << word << " against " << double(exact));
    }
    CHECK_EQUAL(acq::carrier_word(1500), int32_t((1500LL * 13757330 + 32768) >> 16));
    CHECK_EQUAL(acq::carrier_word(-1500), int32_t(-((1500LL * 13757330 - 32768 + 65535) >> 16)));
}

TEST(carrier_phase_after_many_samples)
{
    for (int f_h : {-34268, -2000, -1, 1, 487, 1500, 34267}) {
        int32_t word = acq::carrier_word(f_h);
        long double exact_word = f_h * kTwo32 / 20.46e6L;
        for (int64_t t : sample_times()) {
            uint32_t theta = acq::carrier_phase(t, word);
            CHECK_MESSAGE(theta == datapath::carrier_phase(t, word), "f_h " << f_h << " t " << t);
            CHECK_MESSAGE(theta == uint32_t(uint64_t(int64_t(word) * t)), "f_h " << f_h << " t " << t);

            // the phase follows f_h t to within the rounding of F accumulated over t samples
            long double cycles = theta / kTwo32;
            long double exact = f_h * (long double)t / 20.46e6L;
            long double bound = t * std::fabs(word - exact_word) / kTwo32 + 1e-9L;
            CHECK_MESSAGE(std::fabs(cycle_difference(cycles, exact)) <= bound, "f_h " << f_h << " t " << t);
        }
    }
}

TEST(carrier_local_oscillator)
{
    const int cosines[8] = {2, 1, -1, -2, -2, -1, 1, 2};
    const int sines[8] = {1, 2, 2, 1, -1, -2, -2, -1};
    for (int q = 0; q < 8; ++q) {
        CHECK_EQUAL(acq::lo_cos(q), cosines[q]);
        CHECK_EQUAL(acq::lo_sin(q), sines[q]);
        CHECK_EQUAL(acq::phase_index(uint32_t(q) << 29), q);
        CHECK_EQUAL(acq::phase_index((uint32_t(q) << 29) | 0x1FFFFFFFu), q);

        // each entry sits near the centre of its eighth of a cycle
        long double angle = std::atan2((long double)sines[q], (long double)cosines[q]);
        long double centre = (q + 0.5L) * kPi / 4;
        CHECK_MESSAGE(std::fabs(cycle_difference(angle / (2 * kPi), centre / (2 * kPi))) < 0.013L, "q " << q);
    }

    const int levels[4] = {-3, -1, 1, 3};
    for (int q = 0; q < 8; ++q) {
        for (int x_i : levels) {
            for (int x_q : levels) {
                acq::Wiped wiped = acq::wipe(x_i, x_q, q);
                CHECK_EQUAL(wiped.in_phase, x_i * cosines[q] + x_q * sines[q]);
                CHECK_EQUAL(wiped.quadrature, x_q * cosines[q] - x_i * sines[q]);
                CHECK(std::abs(wiped.in_phase) <= 9 && std::abs(wiped.quadrature) <= 9);
            }
        }
    }
}

TEST(carrier_wipe_removes_hypothesis)
{
    // tone at +f_h wiped to DC
    auto quantize = [](double value) {
        int level = 2 * int(std::floor(value / 2.0)) + 1;
        return std::max(-3, std::min(3, level));
    };
    for (int f_h : {1234, -1234, 34000}) {
        int32_t word = acq::carrier_word(f_h);
        const double start = 0.3;
        std::complex<double> sum = 0;
        const int count = 200000;
        for (int64_t t = 0; t < count; ++t) {
            double phase = 2 * 3.14159265358979323846 * f_h * double(t) / 20.46e6 + start;
            int q = acq::phase_index(acq::carrier_phase(t, word));
            acq::Wiped wiped = acq::wipe(quantize(3 * std::cos(phase)), quantize(3 * std::sin(phase)), q);
            sum += std::complex<double>(wiped.in_phase, wiped.quadrature);
        }
        CHECK_MESSAGE(std::abs(sum) > 0.8 * 2.0 * 2.236 * count, "f_h " << f_h << ": " << std::abs(sum));
        CHECK_MESSAGE(std::fabs(std::arg(sum) - start) < 0.1, "f_h " << f_h << ": phase " << std::arg(sum));
    }
}

TEST(code_rate_word)
{
    const long double exact_constant = 36028797018963968.0L / 1268.52e6L;
    const long double constant_error = std::fabs(28402230.0L - exact_constant) / 16777216.0L;
    CHECK(std::fabs(28402230.0L - exact_constant) < 0.5L);

    for (int f_h : frequencies()) {
        uint32_t word = acq::code_rate_word(f_h);
        CHECK_MESSAGE(word == datapath::code_rate_word(f_h), "f_h " << f_h);
        long double exact = 2147483648.0L * (1.0L + f_h / 1268.52e6L);
        CHECK_MESSAGE(std::fabs(word - exact) <= 0.5L + std::fabs(f_h) * constant_error + 1e-9L,
                      "f_h " << f_h << ": R " << word << " against " << double(exact));
    }
    CHECK_EQUAL(acq::code_rate_word(0), 0x80000000u);
}

TEST(code_chip_count_long_interval)
{
    const int64_t bases[] = {-10254, -1, 0, 7, 12345, 112787 + 9998};
    for (int f_h : {-34268, -2000, -487, 0, 1, 1500, 34267}) {
        uint32_t word = acq::code_rate_word(f_h);
        long double exact_word = 2147483648.0L * (1.0L + f_h / 1268.52e6L);
        for (int64_t base : bases) {
            // code period 0 starts at B at every Doppler
            CHECK_MESSAGE(acq::chip_count(base, base, word) == 0 && acq::chip_count(base - 1, base, word) == -1,
                          "B " << base << " f_h " << f_h);

            std::vector<int64_t> times = sample_times();
            for (int64_t offset : {-256LL, -255LL, -1LL, 0LL, 1LL, 20460LL})
                times.push_back(base + offset);
            times.push_back(29360128 + 10254);
            for (int64_t t : times) {
                int64_t count = acq::chip_count(t, base, word);
                __int128 phase = __int128(t - base) * word + (__int128(1) << 30);
                CHECK_MESSAGE(count == datapath::chip_count(t, base, word), "t " << t << " B " << base);
                CHECK_MESSAGE(__int128(count) * 4294967296LL <= phase && phase < __int128(count + 1) * 4294967296LL,
                              "t " << t << " B " << base << " f_h " << f_h);

                // against the stretched chip rate from a quarter chip, within the rate word's rounding over t - B
                long double chips = 0.25L + (t - base) * 0.5L * (1.0L + f_h / 1268.52e6L);
                long double bound = 1.0L + std::fabs((long double)(t - base)) *
                                               std::fabs(word - exact_word) / 4294967296.0L;
                CHECK_MESSAGE(std::fabs(count - chips) <= bound, "t " << t << " B " << base << " f_h " << f_h);
            }
        }
    }
}

TEST(replica_bit_secondary_code)
{
    std::mt19937_64 random(43);
    const uint32_t patterns[] = {0x72B20, 0xFFFFF, 0x00001, 0x5A5A5};
    for (uint32_t g2_init : {0x1FFFu, 0x0A5Bu}) {
        std::vector<uint8_t> chips = acq::b3i_code(g2_init);
        std::vector<uint8_t> expected_chips = datapath::code(g2_init);
        for (uint32_t pattern : patterns) {
            for (int nh_index : {0, 1, 9, 10, 19}) {
                for (int f_h : {-2000, 0, 1500}) {
                    uint32_t word = acq::code_rate_word(f_h);
                    for (int64_t base : {-10254LL, -205LL, 409LL, 20000LL}) {
                        // period boundaries on both sides of B
                        std::vector<int64_t> times;
                        for (int64_t period = -3; period <= 3; ++period)
                            for (int64_t offset = -3; offset <= 3; ++offset)
                                times.push_back(base + 20460 * period + offset);
                        for (int i = 0; i < 300; ++i)
                            times.push_back(int64_t(random() % 1000000) - 300000);
                        for (int64_t t : times) {
                            int bit = acq::replica_bit(t, base, word, chips, pattern, nh_index);
                            int expected = datapath::replica_bit(t, base, word, expected_chips, pattern, nh_index);
                            CHECK_MESSAGE(bit == expected, "t " << t << " B " << base << " n_p " << nh_index
                                                                << " f_h " << f_h << " pattern " << pattern);
                        }
                    }
                }
            }
        }
    }

    // secondary chip steps every 20,460 samples
    std::vector<uint8_t> chips(10230, 0);
    uint32_t word = acq::code_rate_word(0);
    for (int64_t t : {-20461LL, -20460LL, -1LL, 0LL, 20459LL, 20460LL, 40920LL}) {
        int64_t period = datapath::floor_div(t, 20460);
        int expected = (0x72B20 >> datapath::mod(7 + period, 20)) & 1;
        CHECK_MESSAGE(acq::replica_bit(t + 100, 100, word, chips, 0x72B20, 7) == expected, "t " << t);
    }
}
