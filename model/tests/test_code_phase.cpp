#include <algorithm>
#include <cmath>

#include "acq_engine.hpp"
#include "acq_model.h"
#include "check.hpp"
#include "datapath.hpp"
#include "scenario.hpp"

namespace {

struct Report {
    bool detected = false;
    int64_t delay = 0;
    int hypothesis = 0;
    int window = 0;
    scenario::Entry entry;
};

// searches the one window and hypothesis that hold the signal and checks the report against the truth
Report search_truth(const scenario::Satellite& satellite, const scenario::Signal& signal, const char* what,
                    int expected_window = -1)
{
    Report report;
    scenario::Truth truth = scenario::locate(satellite, signal.delay, signal.doppler_hz);
    if (!CHECK_MESSAGE(truth.hypothesis >= 0 && truth.cell >= 6 && truth.cell <= 249, what))
        return report;
    if (expected_window >= 0)
        CHECK_MESSAGE(truth.window == expected_window, what << ": window " << truth.window);
    report.hypothesis = truth.hypothesis;
    report.window = truth.window;

    int words = scenario::words_for(satellite, {{truth.hypothesis, truth.window}});
    if (!CHECK_MESSAGE(scenario::load(satellite, signal, words), what))
        return report;
    scenario::write_search(truth.window, 1, 1 << truth.hypothesis);
    CHECK_MESSAGE(acq_model_search() == 0, what);

    uint32_t status = acq_model_read_reg(acq::reg::kResultStatus);
    report.detected = (status & 3) == 3;
    CHECK_MESSAGE(report.detected, what << ": RESULT_STATUS " << status);
    CHECK_MESSAGE((status >> 8 & 0xFF) == 1 && (status & 12) == 0, what << ": RESULT_STATUS " << status);

    int pass_index = 84 * truth.hypothesis + truth.window;
    report.entry = scenario::read_entry(pass_index);
    report.delay = scenario::signed_register(acq::reg::kResultDelay);
    datapath::Pass parameters = scenario::pass(satellite, truth.hypothesis, truth.window);

    // the report is the map entry's cell referred back to the PPS sample
    int64_t from_entry =
        datapath::reported_delay(parameters.base, parameters.midpoint, report.entry.cell, report.entry.bin);
    CHECK_MESSAGE(report.delay == from_entry, what << ": RESULT_DELAY " << report.delay << ", map entry gives "
                                                   << from_entry);
    // within half a sample of cell grid, 1/32 of rounding and the referral's error for the bin found, plus the
    // offset of the sampled chips from the stretched replica, which a two-block pass sweeps too little to average
    int64_t pass_end = parameters.first_sample + int64_t(datapath::kBlockSamples) * parameters.blocks;
    double interval = double(parameters.midpoint - parameters.base - report.entry.cell);
    double sweep = std::fabs(parameters.f_h) / datapath::kCarrier *
                   std::max(std::fabs(double(parameters.first_sample - parameters.base - report.entry.cell)),
                            std::fabs(double(pass_end - parameters.base - report.entry.cell)));
    double referral = std::fabs(report.entry.bin - truth.bin) * 25.0 / datapath::kCarrier * std::fabs(interval);
    double bound = 0.5 + 1.0 / 32 + referral + std::min(0.5, sweep);
    CHECK_MESSAGE(std::fabs(report.delay / 16.0 - signal.delay) <= bound,
                  what << ": delay " << report.delay / 16.0 << ", true " << signal.delay << ", bound " << bound
                       << " (cell " << report.entry.cell << ", expected near " << truth.cell << ")");

    int true_bin = std::max(0, std::min(39, int(std::floor(truth.bin + 0.5))));
    CHECK_MESSAGE(std::abs(report.entry.bin - true_bin) <= 1,
                  what << ": bin " << report.entry.bin << ", true " << truth.bin);

    uint32_t cell_field = uint32_t(report.entry.cell) | uint32_t(report.entry.bin) << 8 |
                          uint32_t(truth.hypothesis) << 16 | uint32_t(truth.window) << 18;
    CHECK_MESSAGE(acq_model_read_reg(acq::reg::kResultCell) == cell_field, what);
    CHECK_MESSAGE(scenario::signed_register(acq::reg::kResultFrequency) ==
                      datapath::reported_frequency(parameters.f_h, report.entry.bin),
                  what);
    CHECK_MESSAGE(acq_model_read_reg(acq::reg::kResultPass) == uint32_t(pass_index), what);
    CHECK_MESSAGE(acq_model_read_reg(acq::reg::kResultPeak) == report.entry.peak, what);
    return report;
}

scenario::Satellite satellite(int doppler, int64_t pred_delay, int nh_index)
{
    scenario::Satellite result;
    result.doppler = doppler;
    result.pred_delay = pred_delay;
    result.nh_index = nh_index;
    result.blocks = 2;
    return result;
}

scenario::Signal signal(double doppler_hz, double delay, int nh_index, double noise_seed)
{
    scenario::Signal result;
    result.cn0_dbhz = 42;
    result.doppler_hz = doppler_hz;
    result.delay = delay;
    result.nh_index = nh_index;
    result.noise_seed = noise_seed;
    result.data_seed = noise_seed + 100;
    return result;
}

}

TEST(code_phase_above_prediction)
{
    search_truth(satellite(-700, 30000, 4), signal(-700 + 1500 + 210, 30000 + 6543.5, 4, 11), "6543.5 above");
    search_truth(satellite(2500, 409, 19), signal(2500 - 1500 - 77, 409 + 10000.25, 19, 12), "10000.25 above");
}

TEST(code_phase_below_prediction)
{
    search_truth(satellite(1200, 30000, 15), signal(1200 - 500 - 333, 30000 - 8765.25, 15, 13), "8765.25 below");
    search_truth(satellite(-2000, 20000, 0), signal(-2000 + 500 + 12.5, 20000 - 1.75, 0, 14), "1.75 below");
}

TEST(code_phase_secondary_boundary)
{
    // the prior's period starts 614 samples early, before the PPS sample
    scenario::Satellite prior = satellite(0, 409, 7);
    scenario::Signal truth = signal(260, 409 - 614, 7, 15);
    Report report = search_truth(prior, truth, "614 before PRED_DELAY");
    if (!report.detected)
        return;

    // a prior index one period off slips the secondary code
    scenario::Satellite wrong = prior;
    wrong.nh_index = 8;
    int words = scenario::words_for(prior, {{report.hypothesis, report.window}});
    words = std::max(words, scenario::words_for(wrong, {{report.hypothesis, report.window}}));
    if (!CHECK(scenario::load(wrong, truth, words)))
        return;
    CHECK_EQUAL(acq_model_run_pass(report.hypothesis, report.window, 0), 0);
    scenario::Entry slipped = scenario::read_entry(0);
    CHECK_MESSAGE(slipped.peak * 2 < report.entry.peak,
                  "peak " << report.entry.peak << " with the right index, " << slipped.peak << " one period off");
}

TEST(code_phase_lowest_delay_upper_bin)
{
    // 480 Hz above the hypothesis centre the cell drifts down by 5.6 samples over a full pass
    scenario::Satellite full = satellite(800, 25000, 11);
    full.blocks = 142;
    scenario::Truth truth = scenario::locate(full, 25000 - 10230, 800 + 500 + 480);
    CHECK_EQUAL(truth.hypothesis, 2);
    CHECK_EQUAL(truth.window, 0);
    CHECK_MESSAGE(truth.cell >= 6 && truth.cell < 19, "cell " << truth.cell);

    search_truth(satellite(800, 25000, 11), signal(800 + 500 + 480, 25000 - 10230, 11, 16), "lowest delay", 0);
}

TEST(code_phase_highest_delay_lower_bin)
{
    scenario::Satellite full = satellite(-300, 50000, 0);
    full.blocks = 142;
    scenario::Truth truth = scenario::locate(full, 50000 + 10229, -300 - 1500 - 480);
    CHECK_EQUAL(truth.hypothesis, 0);
    CHECK_EQUAL(truth.window, 83);
    CHECK_MESSAGE(truth.cell > 234 && truth.cell <= 249, "cell " << truth.cell);

    search_truth(satellite(-300, 50000, 0), signal(-300 - 1500 - 480, 50000 + 10229, 0, 17), "highest delay", 83);
}

TEST(code_phase_sample_fractions)
{
    // half a sample of cell grid, and one register unit for the referral's rounding (1/32) and for what the chip
    // edges' sweep leaves unaveraged at 3,500 Hz over 16 blocks (9 samples, at most 1/72)
    const double bound = 0.5 + 1.0 / 16;

    struct Hypothesis {
        int doppler;
        int hypothesis;
    };
    const Hypothesis centres[] = {{500, 1}, {2000, 3}, {-2000, 0}};
    for (const Hypothesis& centre : centres) {
        int f_h = centre.doppler + datapath::hypothesis_offset(centre.hypothesis);

        // centres of bins 20 and 30, so the bin is exact and the referral near zero or about a third of a sample
        for (int bin : {20, 30}) {
            for (double fraction : {0.0, 0.25, 0.5, 0.75}) {
                scenario::Satellite prior = satellite(centre.doppler, 3000, 6);
                prior.blocks = 16;
                scenario::Signal truth = signal(f_h + (bin - 19.5) * 25, 4321 + fraction, 6, 19);
                // strong but not noise-free, because without noise the 2-bit samples no longer follow the signal
                // linearly and every block magnitude of the peak saturates
                truth.cn0_dbhz = 50;
                scenario::Truth where = scenario::locate(prior, truth.delay, truth.doppler_hz);
                if (!CHECK_EQUAL(where.hypothesis, centre.hypothesis))
                    continue;

                int words = scenario::words_for(prior, {{where.hypothesis, where.window}});
                if (!CHECK(scenario::load(prior, truth, words)))
                    continue;
                scenario::write_search(where.window, 1, 1 << where.hypothesis);
                CHECK_EQUAL(acq_model_search(), 0);

                uint32_t status = acq_model_read_reg(acq::reg::kResultStatus);
                scenario::Entry entry = scenario::read_entry(84 * where.hypothesis + where.window);
                double delay = scenario::signed_register(acq::reg::kResultDelay) / 16.0;
                CHECK_MESSAGE((status & 3) == 3 && entry.bin == bin,
                              "f_h " << f_h << " delay " << truth.delay << ": RESULT_STATUS " << status << " bin "
                                     << entry.bin);
                CHECK_MESSAGE(std::fabs(delay - truth.delay) <= bound,
                              "f_h " << f_h << " bin " << bin << ": reported " << delay << ", true " << truth.delay
                                     << " (cell " << entry.cell << ", expected near " << where.cell << ")");
            }
        }
    }
}
