#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "acq_campaign.hpp"
#include "acq_code.hpp"
#include "acq_engine.hpp"
#include "acq_pass.hpp"
#include "acq_stages.hpp"
#include "acq_synth.hpp"

using namespace acq;

namespace {

struct Truth {
    Satellite satellite;
    SignalSettings signal;
};

struct PassOutcome {
    int hypothesis = 0;
    int window = 0;
    int index = 0;
    int f_h = 0;
    PassResult result;
    bool above = false;
    bool correct = false;
    double delay = 0;
    double frequency = 0;
    double lane = 0;
    int bin = 0;
    double cell_ratio = 0;
    double peak_ratio = 0;
};

struct CaseOutcome {
    Truth truth;
    std::vector<PassOutcome> passes;
    bool detected = false;
    int reported = -1;
    int reference = -1;
    double seconds = 0;
};

double now()
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

Truth draw_case(uint64_t seed, int index, double cn0, double noise_sigma, int blocks, int doppler_span)
{
    std::mt19937_64 random(seed * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(index) * 0xD1B54A32D192ED03ull + 1);
    std::uniform_real_distribution<double> unit(0.0, 1.0);

    Truth truth;
    Satellite& satellite = truth.satellite;
    satellite.g2_init = 1 + static_cast<uint32_t>(random() % 8191);
    satellite.doppler = static_cast<int>(random() % (2 * doppler_span + 1)) - doppler_span;
    satellite.nh_pattern = kB3iSecondaryCode;
    satellite.pred_delay = static_cast<int64_t>(random() % kPeriodSamples);
    satellite.pred_nh_index = static_cast<int>(random() % kSecondaryLength);
    satellite.blocks = blocks;

    SignalSettings& signal = truth.signal;
    signal.cn0_dbhz = cn0;
    signal.noise_sigma = noise_sigma;
    signal.g2_init = satellite.g2_init;
    signal.doppler_hz = satellite.doppler + (unit(random) * 4000.0 - 2000.0);
    signal.delay = satellite.pred_delay + (unit(random) * 20460.0 - 10230.0);
    signal.nh_index = satellite.pred_nh_index;
    signal.nh_pattern = kB3iSecondaryCode;
    signal.carrier_phase = unit(random) * 2.0 * M_PI;
    signal.data_seed = random() | 1;
    signal.noise_seed = random();
    return truth;
}

// lane that matches the signal at the pass midpoint, from K(t - j) = signal chip count
double midpoint_lane(const PassParameters& pass, const SignalSettings& signal)
{
    double signal_rate = 0.5 * (1.0 + signal.doppler_hz / kCarrierFrequency);
    double replica_rate = pass.rate_word / 4294967296.0;
    double midpoint = static_cast<double>(pass.midpoint);
    double start_phase = kStartPhase / 4294967296.0;
    return midpoint - static_cast<double>(pass.base) + (start_phase - (midpoint - signal.delay) * signal_rate) / replica_rate;
}

CaseOutcome run_case(const Truth& truth, int words, int requant, uint32_t threshold)
{
    double started = now();
    CaseOutcome outcome;
    outcome.truth = truth;
    const Satellite& satellite = truth.satellite;
    const SignalSettings& signal = truth.signal;

    double offset = signal.doppler_hz - satellite.doppler;
    std::vector<int> hypotheses;
    int nearest = std::clamp(static_cast<int>(std::floor((offset + 2000.0) / 1000.0)), 0, 3);
    hypotheses.push_back(nearest);
    for (int neighbour : {nearest - 1, nearest + 1}) {
        if (neighbour < 0 || neighbour > 3)
            continue;
        double boundary = -2000.0 + 1000.0 * std::max(nearest, neighbour);
        if (std::fabs(offset - boundary) < 37.5)
            hypotheses.push_back(neighbour);
    }

    std::vector<uint8_t> code = b3i_code(satellite.g2_init);
    std::vector<PassSetup> setups;
    for (int hypothesis : hypotheses) {
        for (int window = 0; window < kWindows; ++window) {
            PassSetup setup = pass_setup(satellite, code, hypothesis, window);
            double lane = midpoint_lane(setup.pass, signal);
            if (lane >= kFirstCompleteCell - 1.5 && lane <= kLastCompleteCell + 1.5)
                setups.push_back(setup);
        }
    }

    Synthesizer synthesizer(signal);
    Capture capture;
    capture.build(
        [&](int64_t first, int64_t count, uint8_t* codes) {
            synthesizer.generate(first, count, codes);
            return true;
        },
        words, requant);

    for (const PassSetup& setup : setups) {
        PassOutcome pass;
        pass.hypothesis = setup.pass.hypothesis;
        pass.window = setup.pass.window;
        pass.f_h = setup.pass.f_h;
        pass.index = pass_index(pass.hypothesis, pass.window);
        std::vector<uint32_t> cells;
        pass.result = run_pass(capture, setup, &cells);
        pass.lane = midpoint_lane(setup.pass, signal);
        pass.bin = static_cast<int>(std::lround((signal.doppler_hz - setup.pass.f_h) / 25.0 + 19.5));
        if (!pass.result.error) {
            const Peak& peak = pass.result.peak;
            double mean = static_cast<double>(peak.floor) / kCompleteCells;
            pass.above = above_threshold(peak.peak, peak.floor, threshold);
            pass.peak_ratio = peak.peak / mean;
            pass.delay = reported_delay(setup.pass.base, setup.pass.midpoint, peak.cell, peak.bin) / 16.0;
            pass.frequency = 0.5 * reported_frequency(setup.pass.f_h, peak.bin);
            pass.correct = std::fabs(pass.delay - signal.delay) <= 1.0 &&
                           std::fabs(pass.frequency - signal.doppler_hz) <= 37.5;
            int cell = static_cast<int>(std::lround(pass.lane));
            if (cell >= 0 && cell < kLanes && pass.bin >= 0 && pass.bin < kBins)
                pass.cell_ratio = cells[cell_index(cell, pass.bin)] / mean;
        }
        outcome.passes.push_back(pass);
    }

    // the search confirms the best-ranked pass above threshold first
    const PassOutcome* best = nullptr;
    for (const PassOutcome& pass : outcome.passes) {
        if (!pass.above)
            continue;
        if (!best || ranks_before(pass.result.peak.peak, pass.result.peak.floor, pass.index, best->result.peak.peak,
                                  best->result.peak.floor, best->index))
            best = &pass;
    }
    outcome.detected = best && best->correct;
    if (best)
        outcome.reported = static_cast<int>(best - outcome.passes.data());

    // the pass holding the truth, for the loss figures
    double best_score = -1e9;
    for (size_t i = 0; i < outcome.passes.size(); ++i) {
        const PassOutcome& pass = outcome.passes[i];
        double depth = std::min(pass.lane - (kFirstCompleteCell - 0.5), (kLastCompleteCell + 0.5) - pass.lane);
        double score = depth + (pass.hypothesis == nearest ? 1000.0 : 0.0);
        if (score > best_score) {
            best_score = score;
            outcome.reference = static_cast<int>(i);
        }
    }
    outcome.seconds = now() - started;
    return outcome;
}

struct Tally {
    int count = 0;
    int detected = 0;
    double excess = 0;

    void add(bool detection, double cell_ratio)
    {
        ++count;
        detected += detection;
        excess += cell_ratio - 1.0;
    }
};

void print_tally(const char* label, const Tally& tally, double ideal)
{
    if (tally.count == 0) {
        std::printf("  %-16s %5d\n", label, 0);
        return;
    }
    Interval interval = clopper_pearson(tally.detected, tally.count, 0.95);
    double excess = tally.excess / tally.count;
    std::printf("  %-16s %5d %5d  %6.1f %%  [%5.1f, %5.1f]  %6.2f dB\n", label, tally.count, tally.detected,
                100.0 * tally.detected / tally.count, 100.0 * interval.low, 100.0 * interval.high,
                excess > 0 ? -10.0 * std::log10(excess / ideal) : 99.0);
}

}

int main(int argc, char** argv)
{
    Arguments arguments(argc, argv);
    int count = static_cast<int>(arguments.number("count", 200));
    uint64_t seed = static_cast<uint64_t>(arguments.number("seed", 1));
    int threads = static_cast<int>(arguments.number("threads", 4));
    double cn0 = arguments.number("cn0", 22.0);
    uint32_t threshold = static_cast<uint32_t>(arguments.number("threshold", kThresholdReset));
    int requant = static_cast<int>(arguments.number("requant", kRequantThresholdReset));
    double noise_sigma = arguments.number("sigma", 1.7);
    int words = static_cast<int>(arguments.number("words", kFullCaptureWords));
    int blocks = static_cast<int>(arguments.number("blocks", 142));
    int doppler_span = static_cast<int>(arguments.number("doppler-span", 5000));
    double false_alarm = arguments.number("false-alarm", 0.0);
    std::string listing = arguments.text("cases", "");
    std::string alternatives = arguments.text("thresholds", "");
    if (!arguments.complete())
        return 2;

    double started = now();
    std::printf("detect: %d satellites at %.1f dB-Hz, seed %llu, THRESHOLD %#06x (%.4f), REQUANT_THRESHOLD %d, "
                "noise_sigma %.2f, K = %d, %d words, host Doppler within %d Hz, %d threads\n",
                count, cn0, static_cast<unsigned long long>(seed), threshold, threshold / 4096.0, requant, noise_sigma,
                blocks, words, doppler_span, threads);

    std::vector<CaseOutcome> outcomes(count);
    parallel_for(count, threads, [&](int index) {
        outcomes[index] = run_case(draw_case(seed, index, cn0, noise_sigma, blocks, doppler_span), words, requant, threshold);
    });

    int passes = 0;
    int errors = 0;
    for (const CaseOutcome& outcome : outcomes) {
        passes += static_cast<int>(outcome.passes.size());
        for (const PassOutcome& pass : outcome.passes)
            errors += pass.result.error;
    }
    if (errors > 0) {
        std::printf("FAIL %d passes did not fit the capture\n", errors);
        return 1;
    }

    double ideal = std::pow(10.0, cn0 / 10.0) * 0.01;
    Tally all;
    Tally by_phase[5];
    Tally by_bin[5];
    Tally by_offset[5];
    Tally by_passes[4];
    double peak_ratio_sum = 0;
    double delay_error_sum = 0;
    double delay_error_square = 0;
    double frequency_error_sum = 0;
    double frequency_error_square = 0;
    int located = 0;
    for (const CaseOutcome& outcome : outcomes) {
        for (const PassOutcome& pass : outcome.passes) {
            double delay_error = pass.delay - outcome.truth.signal.delay;
            double frequency_error = pass.frequency - outcome.truth.signal.doppler_hz;
            if (!pass.above || std::fabs(delay_error) > 3.0 || std::fabs(frequency_error) > 100.0)
                continue;
            delay_error_sum += delay_error;
            delay_error_square += delay_error * delay_error;
            frequency_error_sum += frequency_error;
            frequency_error_square += frequency_error * frequency_error;
            ++located;
        }
        const PassOutcome& pass = outcome.passes[outcome.reference];
        double phase = std::fabs(pass.lane - std::round(pass.lane));
        double centre = outcome.truth.signal.doppler_hz - (outcome.truth.satellite.doppler +
                                                          hypothesis_offset(pass.hypothesis));
        double bin_position = centre / 25.0 + 19.5;
        double bin_offset = std::fabs(bin_position - std::round(bin_position));
        all.add(outcome.detected, pass.cell_ratio);
        by_phase[std::min(4, static_cast<int>(phase / 0.1))].add(outcome.detected, pass.cell_ratio);
        by_bin[std::min(4, static_cast<int>(bin_offset / 0.1))].add(outcome.detected, pass.cell_ratio);
        by_offset[std::min(4, static_cast<int>(std::fabs(centre) / 100.0))].add(outcome.detected, pass.cell_ratio);
        by_passes[std::min(3, static_cast<int>(outcome.passes.size()) - 1)].add(outcome.detected, pass.cell_ratio);
        peak_ratio_sum += pass.peak_ratio;
    }

    Interval interval = clopper_pearson(all.detected, all.count, 0.95);
    double rate = static_cast<double>(all.detected) / all.count;
    std::printf("detected %d of %d: %.1f %%, 95 %% Clopper-Pearson interval [%.1f, %.1f] %%\n", all.detected, all.count,
                100.0 * rate, 100.0 * interval.low, 100.0 * interval.high);
    if (false_alarm > 0)
        std::printf("search detection >= %.1f %% (lower limit %.1f %%) after the false-alarm bound %.2e\n",
                    100.0 * (rate - false_alarm), 100.0 * (interval.low - false_alarm), false_alarm);
    std::printf("true-cell ratio to floor mean: ideal %.3f, mean %.3f (loss %.2f dB); mean peak ratio %.3f; %d passes\n",
                1.0 + ideal, 1.0 + all.excess / all.count, -10.0 * std::log10(all.excess / all.count / ideal),
                peak_ratio_sum / all.count, passes);

    std::printf("  %-16s %5s %5s  %8s  %14s  %8s\n", "case", "count", "det", "rate", "95 % interval", "loss");
    if (located > 0)
        std::printf("reported minus true, %d passes above threshold within 3 samples and 100 Hz: delay mean %.3f rms %.3f samples, "
                    "frequency mean %.2f rms %.2f Hz\n",
                    located, delay_error_sum / located, std::sqrt(delay_error_square / located),
                    frequency_error_sum / located, std::sqrt(frequency_error_square / located));

    // code-phase error of each satellite's reported pass, by the sign of its hypothesis centre
    struct PhaseErrors {
        const char* label;
        std::vector<double> errors;
    };
    PhaseErrors by_sign[4] = {{"f_h <= -100", {}}, {"-100 < f_h < 0", {}}, {"0 <= f_h < 100", {}}, {"f_h >= 100", {}}};
    int wrong_cell = 0;
    for (const CaseOutcome& outcome : outcomes) {
        if (outcome.reported < 0)
            continue;
        const PassOutcome& pass = outcome.passes[outcome.reported];
        double delay_error = pass.delay - outcome.truth.signal.delay;
        double frequency_error = pass.frequency - outcome.truth.signal.doppler_hz;
        if (std::fabs(delay_error) > 3.0 || std::fabs(frequency_error) > 37.5) {
            ++wrong_cell;
            continue;
        }
        by_sign[pass.f_h <= -100 ? 0 : pass.f_h < 0 ? 1 : pass.f_h < 100 ? 2 : 3].errors.push_back(delay_error);
    }
    double largest = 0;
    int beyond = 0;
    int located_reports = 0;
    std::printf("code phase of the reported pass, reported minus true delay in samples, by the sign of f_h:\n");
    std::printf("  %-14s %5s %8s %8s %8s %6s   histogram from -1.5 to +1.5 in steps of 0.25\n", "group", "count",
                "mean", "rms", "largest", ">1");
    for (const PhaseErrors& group : by_sign) {
        double sum = 0, square = 0, worst = 0;
        int over = 0;
        int histogram[12] = {};
        for (double error : group.errors) {
            sum += error;
            square += error * error;
            worst = std::max(worst, std::fabs(error));
            over += std::fabs(error) > 1.0;
            int slot = static_cast<int>(std::floor((error + 1.5) / 0.25));
            if (slot >= 0 && slot < 12)
                ++histogram[slot];
        }
        int count = static_cast<int>(group.errors.size());
        located_reports += count;
        largest = std::max(largest, worst);
        beyond += over;
        std::printf("  %-14s %5d %8.3f %8.3f %8.3f %6d  ", group.label, count, count ? sum / count : 0.0,
                    count ? std::sqrt(square / count) : 0.0, worst, over);
        for (int slot : histogram)
            std::printf(" %3d", slot);
        std::printf("\n");
    }
    std::printf("largest code-phase error %.3f samples over %d reports in the right cell's neighbourhood, %d more than "
                "one sample off, %d reports elsewhere\n",
                largest, located_reports, beyond, wrong_cell);

    const char* phase_labels[5] = {"lane 0.0-0.1", "lane 0.1-0.2", "lane 0.2-0.3", "lane 0.3-0.4", "lane 0.4-0.5"};
    for (int i = 0; i < 5; ++i)
        print_tally(phase_labels[i], by_phase[i], ideal);
    const char* bin_labels[5] = {"bin 0.0-0.1", "bin 0.1-0.2", "bin 0.2-0.3", "bin 0.3-0.4", "bin 0.4-0.5"};
    for (int i = 0; i < 5; ++i)
        print_tally(bin_labels[i], by_bin[i], ideal);
    const char* offset_labels[5] = {"f-f_h 0-100", "f-f_h 100-200", "f-f_h 200-300", "f-f_h 300-400", "f-f_h 400-500"};
    for (int i = 0; i < 5; ++i)
        print_tally(offset_labels[i], by_offset[i], ideal);
    const char* pass_labels[4] = {"1 pass", "2 passes", "3 passes", "4 passes"};
    for (int i = 0; i < 4; ++i)
        print_tally(pass_labels[i], by_passes[i], ideal);

    // the same passes judged against other THRESHOLD values
    size_t position = 0;
    while (position < alternatives.size()) {
        size_t comma = alternatives.find(',', position);
        std::string item = alternatives.substr(position, comma == std::string::npos ? std::string::npos : comma - position);
        position = comma == std::string::npos ? alternatives.size() : comma + 1;
        uint32_t other = static_cast<uint32_t>(std::strtod(item.c_str(), nullptr));
        int detected = 0;
        for (const CaseOutcome& outcome : outcomes) {
            const PassOutcome* best = nullptr;
            for (const PassOutcome& pass : outcome.passes) {
                if (!above_threshold(pass.result.peak.peak, pass.result.peak.floor, other))
                    continue;
                if (!best || ranks_before(pass.result.peak.peak, pass.result.peak.floor, pass.index,
                                          best->result.peak.peak, best->result.peak.floor, best->index))
                    best = &pass;
            }
            detected += best && best->correct;
        }
        Interval other_interval = clopper_pearson(detected, count, 0.95);
        std::printf("THRESHOLD %#06x (%.4f): detected %d of %d, %.1f %% [%.1f, %.1f]\n", other, other / 4096.0,
                    detected, count, 100.0 * detected / count, 100.0 * other_interval.low,
                    100.0 * other_interval.high);
    }

    if (!listing.empty()) {
        FILE* file = std::fopen(listing.c_str(), "w");
        if (!file) {
            std::printf("FAIL cannot write %s\n", listing.c_str());
            return 1;
        }
        std::fprintf(file, "case,delay,doppler,pred_delay,host_doppler,nh_index,g2_init,detected,hypothesis,window,"
                           "lane,bin,cell_ratio,peak_ratio,above,correct,reported_delay,reported_frequency,seconds\n");
        for (int index = 0; index < count; ++index) {
            const CaseOutcome& outcome = outcomes[index];
            for (const PassOutcome& pass : outcome.passes) {
                std::fprintf(file, "%d,%.3f,%.2f,%lld,%d,%d,%u,%d,%d,%d,%.3f,%d,%.4f,%.4f,%d,%d,%.4f,%.1f,%.1f\n", index,
                             outcome.truth.signal.delay, outcome.truth.signal.doppler_hz,
                             static_cast<long long>(outcome.truth.satellite.pred_delay),
                             outcome.truth.satellite.doppler, outcome.truth.satellite.pred_nh_index,
                             outcome.truth.satellite.g2_init, outcome.detected, pass.hypothesis, pass.window, pass.lane,
                             pass.bin, pass.cell_ratio, pass.peak_ratio, pass.above, pass.correct,
                             pass.delay, pass.frequency, outcome.seconds);
            }
        }
        std::fclose(file);
    }
    std::printf("elapsed %.1f s\n", now() - started);
    return 0;
}
