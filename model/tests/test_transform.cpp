#include <cmath>
#include <cstdlib>
#include <random>

#include "acq_stages.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

const double kPi = 3.14159265358979323846;

void reference_bin(const int32_t* sums_i, const int32_t* sums_q, int bin, int64_t* x_i, int64_t* x_q)
{
    *x_i = 0;
    *x_q = 0;
    for (int segment = 0; segment < 32; ++segment) {
        int64_t p_i, p_q;
        datapath::rotate(sums_i[segment], sums_q[segment], int(datapath::mod(int64_t(2 * bin - 39) * segment, 256)),
                         &p_i, &p_q);
        *x_i += p_i;
        *x_q += p_q;
    }
}

}

TEST(segment_boundaries)
{
    int total = 0;
    for (int segment = 0; segment < 32; ++segment) {
        CHECK_EQUAL(acq::segment_first_clock(segment), int(51150 * segment / 32));
        int clocks = acq::segment_clocks(segment);
        CHECK_EQUAL(clocks, int(51150 * (segment + 1) / 32 - 51150 * segment / 32));
        CHECK(clocks == 1598 || clocks == 1599);
        total += clocks;
    }
    CHECK_EQUAL(total, 51150);
    for (int64_t first : {0LL, 4LL, 204600LL, 123456LL}) {
        for (int block = 0; block < 142; block += 47)
            CHECK_EQUAL(acq::block_first_sample(first, block), first + 204600LL * block);
    }
}

TEST(twiddle_table)
{
    for (int m = 0; m < 256; ++m) {
        CHECK_MESSAGE(acq::twiddle_cos(m) == datapath::twiddle_cos(m), "m " << m);
        CHECK_MESSAGE(acq::twiddle_sin(m) == datapath::twiddle_sin(m), "m " << m);

        // the closest value to a tie is 152.49902 (m = 26), far from double precision
        for (double value : {256 * std::cos(2 * kPi * m / 256), 256 * std::sin(2 * kPi * m / 256)}) {
            double fraction = value - std::floor(value);
            CHECK_MESSAGE(std::fabs(fraction - 0.5) > 1e-6, "m " << m);
        }
    }
    CHECK_EQUAL(acq::twiddle_cos(0), 256);
    CHECK_EQUAL(acq::twiddle_sin(64), 256);
    CHECK_EQUAL(acq::twiddle_cos(128), -256);
    CHECK_EQUAL(acq::twiddle_sin(192), -256);
    CHECK_EQUAL(acq::twiddle_cos(32), 181);
    CHECK_EQUAL(acq::twiddle_sin(1), 6);

    for (int bin = 0; bin < 40; ++bin)
        for (int segment = 0; segment < 32; ++segment)
            CHECK_EQUAL(acq::twiddle_index(bin, segment), int(datapath::mod(int64_t(2 * bin - 39) * segment, 256)));
}

TEST(transform_rotation)
{
    std::mt19937 random(51);
    const int32_t extremes[] = {-57564, -57563, -4096, -2049, -2048, -1, 0, 1, 2047, 2048, 57563, 57564};
    for (int m = 0; m < 256; ++m) {
        std::vector<std::pair<int32_t, int32_t>> sums;
        for (int32_t a : extremes)
            for (int32_t b : extremes)
                sums.push_back({a, b});
        for (int i = 0; i < 200; ++i)
            sums.push_back({int32_t(random() % 115129) - 57564, int32_t(random() % 115129) - 57564});
        for (auto [sum_i, sum_q] : sums) {
            int64_t p_i, p_q;
            datapath::rotate(sum_i, sum_q, m, &p_i, &p_q);
            acq::Complex32 product = acq::rotate_segment(sum_i, sum_q, m);
            CHECK_MESSAGE(product.in_phase == p_i && product.quadrature == p_q,
                          "m " << m << " S " << sum_i << " " << sum_q);
        }
    }
}

TEST(transform_bins_exact)
{
    std::mt19937 random(52);
    for (int trial = 0; trial < 300; ++trial) {
        int32_t sums_i[32], sums_q[32];
        int32_t limit = trial % 3 == 0 ? 57564 : 3000;
        for (int s = 0; s < 32; ++s) {
            sums_i[s] = int32_t(random() % (2 * limit + 1)) - limit;
            sums_q[s] = int32_t(random() % (2 * limit + 1)) - limit;
        }
        for (int bin = 0; bin < 40; ++bin) {
            int64_t x_i, x_q;
            reference_bin(sums_i, sums_q, bin, &x_i, &x_q);
            acq::Complex32 x = acq::transform_bin(sums_i, sums_q, bin);
            CHECK_MESSAGE(x.in_phase == x_i && x.quadrature == x_q, "trial " << trial << " bin " << bin);
            CHECK(std::abs(x_i) <= 121632 && std::abs(x_q) <= 121632);
        }
    }
}

TEST(transform_bins_against_dft)
{
    // tone of nu/256 cycles a segment in bin (nu + 39) / 2
    std::mt19937 random(53);
    std::normal_distribution<double> noise(0.0, 2000.0);
    for (double nu : {-39.0, -20.5, -1.0, 0.0, 1.0, 17.3, 38.0, 39.0, 44.0}) {
        for (double amplitude : {500.0, 40000.0}) {
            int32_t sums_i[32], sums_q[32];
            double start = 0.7;
            for (int s = 0; s < 32; ++s) {
                double phase = 2 * kPi * nu * s / 256 + start;
                sums_i[s] = int32_t(std::lround(amplitude * std::cos(phase) + noise(random)));
                sums_q[s] = int32_t(std::lround(amplitude * std::sin(phase) + noise(random)));
            }

            int best_bin = 0;
            int64_t best = 0;
            for (int bin = 0; bin < 40; ++bin) {
                double dft_i = 0, dft_q = 0, bound = 0;
                for (int s = 0; s < 32; ++s) {
                    double angle = 2 * kPi * (2 * bin - 39) * s / 256;
                    dft_i += (sums_i[s] * std::cos(angle) + sums_q[s] * std::sin(angle)) / 16;
                    dft_q += (sums_q[s] * std::cos(angle) - sums_i[s] * std::sin(angle)) / 16;
                    // twiddles within 0.5 of 256 cos and 256 sin, then the rounding shift
                    bound += (std::abs(sums_i[s]) + std::abs(sums_q[s])) * 0.5 / 4096 + 0.5;
                }
                acq::Complex32 x = acq::transform_bin(sums_i, sums_q, bin);
                CHECK_MESSAGE(std::fabs(x.in_phase - dft_i) <= bound && std::fabs(x.quadrature - dft_q) <= bound,
                              "nu " << nu << " bin " << bin << ": " << x.in_phase << " " << x.quadrature
                                    << " against " << dft_i << " " << dft_q << ", bound " << bound);
                // before the shift and saturation
                int64_t power = int64_t(x.in_phase) * x.in_phase + int64_t(x.quadrature) * x.quadrature;
                if (power > best) {
                    best = power;
                    best_bin = bin;
                }
            }
            int nearest = int(std::floor((nu + 39) / 2 + 0.5));
            if (amplitude > 10000 && nearest >= 0 && nearest < 40 && std::fabs((nu + 39) / 2 - nearest) < 0.3)
                CHECK_MESSAGE(best_bin == nearest, "nu " << nu << ": strongest bin " << best_bin);
        }
    }
}

TEST(transform_magnitude)
{
    std::mt19937 random(54);
    for (int trial = 0; trial < 100000; ++trial) {
        int32_t x_i = int32_t(random() % 243265) - 121632;
        int32_t x_q = int32_t(random() % 243265) - 121632;
        if (trial % 2)
            x_i /= 64, x_q /= 64;
        CHECK_MESSAGE(acq::magnitude({x_i, x_q}) == datapath::magnitude(x_i, x_q), x_i << " " << x_q);
    }
    CHECK_EQUAL(acq::magnitude({4095, 0}), 4095u * 4095u / 16);
    CHECK_EQUAL(acq::magnitude({3, 0}), 0u);
    CHECK_EQUAL(acq::magnitude({4, 0}), 1u);
    CHECK_EQUAL(acq::magnitude({16383, 0}), 16383u * 16383u / 16);
    CHECK_EQUAL(acq::magnitude({16384, 0}), (1u << 24) - 1);
    CHECK_EQUAL(acq::magnitude({0, -16384}), (1u << 24) - 1);
    CHECK_EQUAL(acq::magnitude({11585, 11585}), 11585u * 11585u * 2 / 16);
    CHECK_EQUAL(acq::magnitude({11586, -11586}), (1u << 24) - 1);
    CHECK_EQUAL(acq::magnitude({121632, -121632}), (1u << 24) - 1);
    CHECK_EQUAL(acq::magnitude({0, 0}), 0u);
}
