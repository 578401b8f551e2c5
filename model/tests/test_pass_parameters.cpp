#include <cmath>
#include <random>

#include "acq_stages.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

acq::Satellite satellite(int doppler, int64_t pred_delay, int nh_index, int blocks)
{
    acq::Satellite result;
    result.g2_init = 0x0A5B;
    result.doppler = doppler;
    result.nh_pattern = 0x72B20;
    result.pred_delay = pred_delay;
    result.pred_nh_index = nh_index;
    result.blocks = blocks;
    return result;
}

void check_pass(int doppler, int64_t pred_delay, int nh_index, int blocks, int hypothesis, int window)
{
    acq::PassParameters pass =
        acq::pass_parameters(satellite(doppler, pred_delay, nh_index, blocks), hypothesis, window);
    datapath::Pass expected = datapath::pass(doppler, pred_delay, nh_index, blocks, hypothesis, window);
    CHECK_MESSAGE(pass.hypothesis == hypothesis && pass.window == window && pass.blocks == blocks &&
                      pass.f_h == expected.f_h && pass.base == expected.base && pass.p0 == expected.p0 &&
                      pass.first_sample == expected.first_sample && pass.midpoint == expected.midpoint,
                  "DOPPLER " << doppler << " PRED_DELAY " << pred_delay << " n_p " << nh_index << " K " << blocks
                             << " h " << hypothesis << " w " << window << ": B " << pass.base << " p0 " << pass.p0
                             << " S0 " << pass.first_sample << " t_mid " << pass.midpoint << ", expected B "
                             << expected.base << " p0 " << expected.p0 << " S0 " << expected.first_sample
                             << " t_mid " << expected.midpoint);
    CHECK(pass.frequency_word == datapath::carrier_word(expected.f_h));
    CHECK(pass.rate_word == datapath::code_rate_word(expected.f_h));
    CHECK_EQUAL(acq::pass_end_sample(pass), expected.first_sample + 204600LL * blocks);

    // block 0 starts on a lane-0 code period with secondary index 0 or 10
    CHECK(expected.first_sample % 4 == 0);
    int64_t start = expected.base + 20460 * expected.p0;
    CHECK(start >= 0 && start <= expected.first_sample && expected.first_sample < start + 4);
    CHECK(datapath::mod(nh_index + expected.p0, 10) == 0);
    CHECK(start - 20460 * 10 < 0);
}

}

TEST(pass_parameters_examples)
{
    struct Example {
        int64_t pred_delay;
        int nh_index;
        int window;
        int64_t base, p0, first_sample, midpoint;
    };
    // worked by hand for K = 142 and hypothesis 0
    const Example examples[] = {
        {409, 7, 0, -9845, 3, 51536, 14578136},
        {0, 0, 0, -10254, 10, 194348, 14720948},
        {112787, 19, 83, 122785, 1, 143248, 14669848},
        {112787, 16, 83, 122785, -6, 28, 14526628},
        {-10206, 9, 0, -20460, 1, 0, 14526600},
    };
    for (const Example& example : examples) {
        acq::PassParameters pass =
            acq::pass_parameters(satellite(100, example.pred_delay, example.nh_index, 142), 0, example.window);
        CHECK_EQUAL(pass.f_h, 100 - 1500);
        CHECK_EQUAL(pass.base, example.base);
        CHECK_EQUAL(pass.p0, example.p0);
        CHECK_EQUAL(pass.first_sample, example.first_sample);
        CHECK_EQUAL(pass.midpoint, example.midpoint);
    }

    const int offsets[4] = {-1500, -500, 500, 1500};
    for (int h = 0; h < 4; ++h) {
        CHECK_EQUAL(acq::hypothesis_offset(h), offsets[h]);
        for (int w = 0; w < 84; ++w)
            CHECK_EQUAL(acq::pass_index(h, w), 84 * h + w);
    }
}

TEST(pass_parameters_sweep)
{
    const int64_t predictions[] = {0,       1,      409,     -205,    -10206, -10254, 10253, 10254,
                                   20459,   112787, 112788,  123456,  -50000, 2000000, 8388607, -8388608};
    for (int64_t pred_delay : predictions)
        for (int nh_index = 0; nh_index < 20; ++nh_index)
            for (int window : {0, 1, 41, 82, 83})
                for (int blocks : {1, 2, 142})
                    check_pass(nh_index % 3 == 0 ? -32768 : 2047, pred_delay, nh_index, blocks, (nh_index + window) % 4,
                               window);

    std::mt19937 random(71);
    for (int trial = 0; trial < 3000; ++trial)
        check_pass(int(random() % 65536) - 32768, int64_t(random() % 16777216) - 8388608, int(random() % 20),
                   1 + int(random() % 255), int(random() % 4), int(random() % 84));
}

TEST(pass_windows_fit_full_capture)
{
    // S0 stays below ten code periods, so 142 blocks fit whatever the prediction
    int64_t latest = 0;
    for (int64_t pred_delay : {-8388608LL, -10230LL, 0LL, 409LL, 112787LL, 112788LL, 300000LL, 8388607LL})
        for (int nh_index = 0; nh_index < 20; ++nh_index)
            for (int window = 0; window < 84; ++window) {
                acq::PassParameters pass =
                    acq::pass_parameters(satellite(0, pred_delay, nh_index, 142), 1, window);
                latest = std::max(latest, acq::pass_end_sample(pass));
            }
    CHECK(latest <= 7LL * 4194304);
}

TEST(reported_delay_and_frequency)
{
    const double exact_constant = 68719476736.0 * 16 * 12.5 / 1268.52e6;
    const double constant_error = std::fabs(10835.0 - exact_constant) / 68719476736.0;
    CHECK(std::fabs(10835.0 - exact_constant) < 0.5);

    std::mt19937 random(72);
    for (int trial = 0; trial < 20000; ++trial) {
        int64_t base = int64_t(random() % 400000) - 200000;
        int64_t midpoint = int64_t(random() % 14800000);
        if (trial % 4 == 0)
            midpoint = 14526600 + int64_t(random() % 204600);
        int cell = int(random() % 256);
        int bin = int(random() % 40);
        int64_t delay = acq::reported_delay(base, midpoint, cell, bin);
        CHECK_MESSAGE(delay == datapath::reported_delay(base, midpoint, cell, bin),
                      "B " << base << " t_mid " << midpoint << " c " << cell << " b " << bin);

        // lane centre B + c - 1/2 moved back by the bin's code Doppler, in 1/16 sample
        double interval = double(midpoint - base - cell);
        double expected = 16 * (double(base + cell) - 0.5 + (bin - 19.5) * 25.0 / 1268.52e6 * interval);
        double bound = 0.5 + std::fabs(interval * (2 * bin - 39)) * constant_error + 1e-9;
        CHECK_MESSAGE(std::fabs(delay - expected) <= bound,
                      "B " << base << " t_mid " << midpoint << " c " << cell << " b " << bin << ": " << delay);
    }

    for (int f_h : {-34268, -2000, 0, 1500})
        for (int bin = 0; bin < 40; ++bin)
            CHECK_EQUAL(acq::reported_frequency(f_h, bin), 2 * f_h + 25 * (2 * bin - 39));
}
