#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <memory>
#include <mutex>
#include <random>
#include <vector>

#include "acq_campaign.hpp"
#include "acq_code.hpp"
#include "acq_engine.hpp"
#include "acq_pass.hpp"
#include "acq_stages.hpp"
#include "acq_synth.hpp"

using namespace acq;

namespace {

constexpr double kLambdaStep = 0.005;
constexpr int kLambdaPoints = 121;
constexpr double kLambdaLimit = 0.45;
constexpr double kRatioStep = 0.02;
constexpr int kRatioBins = 1500;
constexpr double kCellStep = 0.005;
constexpr int kCellBins = 600;

struct Moments {
    double count = 0;
    std::vector<double> exp_sum = std::vector<double>(kLambdaPoints, 0.0);
    std::vector<double> exp_square_sum = std::vector<double>(kLambdaPoints, 0.0);

    void add(double ratio)
    {
        double unit = std::exp(kLambdaStep * ratio);
        double power = 1.0;
        count += 1;
        for (int i = 0; i < kLambdaPoints; ++i) {
            exp_sum[i] += power;
            exp_square_sum[i] += power * power;
            power *= unit;
        }
    }

    void merge(const Moments& other)
    {
        count += other.count;
        for (int i = 0; i < kLambdaPoints; ++i) {
            exp_sum[i] += other.exp_sum[i];
            exp_square_sum[i] += other.exp_square_sum[i];
        }
    }

    // logarithm of the moment-generating function, raised by three standard errors
    void finish()
    {
        log_values.resize(kLambdaPoints);
        for (int i = 0; i < kLambdaPoints; ++i) {
            double mean = exp_sum[i] / count;
            double variance = std::max(0.0, exp_square_sum[i] / count - mean * mean);
            log_values[i] = std::log(mean + 3.0 * std::sqrt(variance / count));
        }
    }

    double log_upper(double lambda) const
    {
        double position = lambda / kLambdaStep;
        int index = std::min(kLambdaPoints - 2, static_cast<int>(position));
        double fraction = position - index;
        return log_values[index] + fraction * (log_values[index + 1] - log_values[index]);
    }

    std::vector<double> log_values;
};

struct PassStatistics {
    std::vector<Moments> bins = std::vector<Moments>(kBins);
    std::vector<double> ratio_histogram = std::vector<double>(kRatioBins, 0.0);
    std::vector<double> block_means;
    std::vector<double> cell_histogram = std::vector<double>(kCellBins, 0.0);
    double ratio_sum = 0;
    double ratio_square_sum = 0;
    double ratio_count = 0;
    double largest_ratio = 0;
    double largest_cell = 0;
    uint32_t peak = 0;
    uint64_t floor = 0;
};

class BlockCollector : public PassObserver {
public:
    BlockCollector(PassStatistics& statistics, int blocks) : statistics_(statistics), blocks_(blocks) {}

    void block(int block, const std::vector<uint32_t>& magnitudes) override
    {
        std::vector<double> values;
        values.reserve(kCompleteCells);
        std::vector<int> bins;
        bins.reserve(kCompleteCells);
        double sum = 0;
        for (int bin = 0; bin < kBins; ++bin) {
            int shift = drift(block, blocks_, bin);
            for (int cell = kFirstCompleteCell; cell <= kLastCompleteCell; ++cell) {
                double value = magnitudes[cell_index(cell + shift, bin)];
                values.push_back(value);
                bins.push_back(bin);
                sum += value;
            }
        }
        double mean = sum / kCompleteCells;
        statistics_.block_means.push_back(mean);
        for (size_t i = 0; i < values.size(); ++i) {
            double ratio = values[i] / mean;
            statistics_.bins[bins[i]].add(ratio);
            int slot = std::min(kRatioBins - 1, static_cast<int>(ratio / kRatioStep));
            statistics_.ratio_histogram[slot] += 1;
            statistics_.ratio_sum += ratio;
            statistics_.ratio_square_sum += ratio * ratio;
            statistics_.ratio_count += 1;
            statistics_.largest_ratio = std::max(statistics_.largest_ratio, ratio);
        }
    }

private:
    PassStatistics& statistics_;
    int blocks_;
};

double now()
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

// log of the Chernoff bound on one cell's ratio reaching the threshold, for one pass's block weights
double log_cell_bound(const Moments& moments, const std::vector<double>& weights, double threshold)
{
    int blocks = static_cast<int>(weights.size());
    double largest_weight = *std::max_element(weights.begin(), weights.end());
    double best = 0.0;
    for (double lambda = kLambdaStep; lambda * largest_weight <= kLambdaLimit + 1e-9; lambda += kLambdaStep / 2) {
        double exponent = -lambda * blocks * threshold;
        for (double weight : weights)
            exponent += moments.log_upper(lambda * weight);
        best = std::min(best, exponent);
    }
    return best;
}

double log_gamma_tail(int shape, double x)
{
    double term = -x;
    double total = term;
    for (int i = 1; i < shape; ++i) {
        term += std::log(x) - std::log(static_cast<double>(i));
        total = std::max(total, term) + std::log1p(std::exp(-std::fabs(total - term)));
    }
    return total;
}

}

int main(int argc, char** argv)
{
    Arguments arguments(argc, argv);
    int captures = static_cast<int>(arguments.number("captures", 3));
    int passes_per_capture = static_cast<int>(arguments.number("passes", 8));
    int threads = static_cast<int>(arguments.number("threads", 4));
    uint64_t seed = static_cast<uint64_t>(arguments.number("seed", 1));
    uint32_t threshold_register = static_cast<uint32_t>(arguments.number("threshold", kThresholdReset));
    int requant = static_cast<int>(arguments.number("requant", kRequantThresholdReset));
    double noise_sigma = arguments.number("sigma", 1.7);
    int words = static_cast<int>(arguments.number("words", kFullCaptureWords));
    int blocks = static_cast<int>(arguments.number("blocks", 142));
    double target = arguments.number("target", 1e-3);
    if (!arguments.complete())
        return 2;

    double started = now();
    std::printf("noise_stats: %d captures of %d words, %d passes each, K = %d, noise_sigma %.3f, REQUANT_THRESHOLD %d, "
                "seed %llu, %d threads\n",
                captures, words, passes_per_capture, blocks, noise_sigma, requant,
                static_cast<unsigned long long>(seed), threads);

    // decimator output statistics
    {
        SignalSettings settings;
        settings.signal = false;
        settings.noise_sigma = noise_sigma;
        settings.noise_seed = seed * 7919 + 17;
        Synthesizer synthesizer(settings);
        const int64_t count = 4000000;
        std::vector<uint8_t> codes(count + 8);
        synthesizer.generate(-3, count + 8, codes.data());
        std::vector<double> histogram(512, 0.0);
        double power = 0;
        double samples = 0;
        for (int64_t t = 0; 2 * t + 6 < count; ++t) {
            int levels[7];
            for (int tap = 0; tap < 7; ++tap)
                levels[tap] = input_level(codes[2 * t + tap] >> 3);
            int y = halfband_output(levels);
            histogram[y + 256] += 1;
            power += static_cast<double>(y) * y;
            samples += 1;
        }
        double sigma_y = std::sqrt(power / samples);
        auto efficiency = [&](int threshold) {
            double correlation = 0;
            double square = 0;
            for (int y = -252; y <= 252; ++y) {
                double value = (y < 0 ? -1 : 1) * (std::abs(y) >= threshold ? 3 : 1);
                correlation += histogram[y + 256] * value * y;
                square += histogram[y + 256] * value * value;
            }
            return correlation * correlation / (square * power);
        };
        int best = 1;
        for (int threshold = 1; threshold <= 252; ++threshold)
            if (efficiency(threshold) > efficiency(best))
                best = threshold;
        std::printf("decimator: sigma_y %.2f, best REQUANT_THRESHOLD %d (%.3f sigma_y, 2-bit loss %.3f dB), "
                    "at %d loss %.3f dB\n",
                    sigma_y, best, best / sigma_y, -10 * std::log10(efficiency(best)), requant,
                    -10 * std::log10(efficiency(requant)));
    }

    // captures and passes
    struct Job {
        int capture;
        Satellite satellite;
        int hypothesis;
        int window;
    };
    std::vector<Job> jobs;
    std::mt19937_64 random(seed);
    for (int capture = 0; capture < captures; ++capture) {
        Satellite satellite;
        satellite.g2_init = 1 + static_cast<uint32_t>(random() % 8191);
        satellite.doppler = static_cast<int>(random() % 10001) - 5000;
        satellite.nh_pattern = kB3iSecondaryCode;
        satellite.pred_delay = static_cast<int64_t>(random() % kPeriodSamples);
        satellite.pred_nh_index = static_cast<int>(random() % kSecondaryLength);
        satellite.blocks = blocks;
        std::vector<int> chosen;
        while (static_cast<int>(chosen.size()) < passes_per_capture) {
            int pass = static_cast<int>(random() % kSearchPasses);
            if (std::find(chosen.begin(), chosen.end(), pass) == chosen.end())
                chosen.push_back(pass);
        }
        for (int pass : chosen)
            jobs.push_back(Job{capture, satellite, pass / kWindows, pass % kWindows});
    }

    std::vector<std::unique_ptr<Capture>> memories(captures);
    parallel_for(captures, threads, [&](int capture) {
        SignalSettings settings;
        settings.signal = false;
        settings.noise_sigma = noise_sigma;
        settings.noise_seed = seed * 1000003 + capture;
        Synthesizer synthesizer(settings);
        memories[capture] = std::make_unique<Capture>();
        memories[capture]->build(
            [&](int64_t first, int64_t count, uint8_t* codes) {
                synthesizer.generate(first, count, codes);
                return true;
            },
            words, requant);
    });
    std::printf("captures built in %.1f s\n", now() - started);

    std::vector<PassStatistics> statistics(jobs.size());
    std::vector<int> failed(jobs.size(), 0);
    double passes_started = now();
    parallel_for(static_cast<int>(jobs.size()), threads, [&](int index) {
        const Job& job = jobs[index];
        PassSetup setup = pass_setup(job.satellite, job.hypothesis, job.window);
        BlockCollector collector(statistics[index], blocks);
        std::vector<uint32_t> cells;
        PassResult result = run_pass(*memories[job.capture], setup, &cells, &collector);
        if (result.error) {
            failed[index] = 1;
            return;
        }
        PassStatistics& pass = statistics[index];
        pass.peak = result.peak.peak;
        pass.floor = result.peak.floor;
        double mean = static_cast<double>(result.peak.floor) / kCompleteCells;
        for (int cell = kFirstCompleteCell; cell <= kLastCompleteCell; ++cell) {
            for (int bin = 0; bin < kBins; ++bin) {
                double ratio = cells[cell_index(cell, bin)] / mean;
                pass.cell_histogram[std::min(kCellBins - 1, static_cast<int>(ratio / kCellStep))] += 1;
                pass.largest_cell = std::max(pass.largest_cell, ratio);
            }
        }
    });
    int passes = static_cast<int>(jobs.size());
    std::printf("%d passes in %.1f s (%.2f s a pass a thread)\n", passes, now() - passes_started,
                (now() - passes_started) * std::min(threads, passes) / passes);
    for (int index = 0; index < passes; ++index) {
        if (failed[index]) {
            std::printf("FAIL pass %d of capture %d did not fit the capture\n", index, jobs[index].capture);
            return 1;
        }
    }

    // pooled block statistics
    std::vector<Moments> pooled(kBins);
    std::vector<double> ratio_histogram(kRatioBins, 0.0);
    std::vector<double> cell_histogram(kCellBins, 0.0);
    double ratio_sum = 0;
    double ratio_square_sum = 0;
    double ratio_count = 0;
    double largest_ratio = 0;
    std::vector<std::vector<double>> weights;
    double weight_square_sum = 0;
    double weight_count = 0;
    double largest_weight = 0;
    double smallest_weight = 10;
    for (const PassStatistics& pass : statistics) {
        for (int bin = 0; bin < kBins; ++bin)
            pooled[bin].merge(pass.bins[bin]);
        for (int slot = 0; slot < kRatioBins; ++slot)
            ratio_histogram[slot] += pass.ratio_histogram[slot];
        for (int slot = 0; slot < kCellBins; ++slot)
            cell_histogram[slot] += pass.cell_histogram[slot];
        ratio_sum += pass.ratio_sum;
        ratio_square_sum += pass.ratio_square_sum;
        ratio_count += pass.ratio_count;
        largest_ratio = std::max(largest_ratio, pass.largest_ratio);

        double total = 0;
        for (double mean : pass.block_means)
            total += mean;
        std::vector<double> pass_weights;
        for (double mean : pass.block_means) {
            double weight = mean * pass.block_means.size() / total;
            pass_weights.push_back(weight);
            weight_square_sum += (weight - 1) * (weight - 1);
            weight_count += 1;
            largest_weight = std::max(largest_weight, weight);
            smallest_weight = std::min(smallest_weight, weight);
        }
        weights.push_back(pass_weights);
    }
    double ratio_mean = ratio_sum / ratio_count;
    double ratio_variance = ratio_square_sum / ratio_count - ratio_mean * ratio_mean;
    std::printf("block magnitudes / block mean: %.0f values, mean %.4f, variance %.4f (exponential 1), largest %.2f\n",
                ratio_count, ratio_mean, ratio_variance, largest_ratio);
    std::printf("block mean / pass mean: spread %.4f rms, range %.4f to %.4f\n",
                std::sqrt(weight_square_sum / weight_count), smallest_weight, largest_weight);

    std::printf("tail of normalized block magnitudes (observed, exp(-x)):\n");
    for (double edge : {2.0, 4.0, 6.0, 8.0, 10.0, 12.0, 14.0}) {
        double count = 0;
        for (int slot = static_cast<int>(edge / kRatioStep + 0.5); slot < kRatioBins; ++slot)
            count += ratio_histogram[slot];
        std::printf("  x %5.1f  %.3e  %.3e\n", edge, count / ratio_count, std::exp(-edge));
    }

    std::printf("log moment-generating function, all bins pooled (observed upper, exponential):\n");
    Moments all;
    for (Moments& moments : pooled) {
        all.merge(moments);
        moments.finish();
    }
    all.finish();
    for (double lambda : {0.1, 0.2, 0.3, 0.35, 0.4, 0.45}) {
        std::printf("  lambda %.2f  %.5f  %.5f\n", lambda, all.log_upper(lambda), -std::log(1 - lambda));
    }

    // cell distribution
    double cells = 0;
    for (double count : cell_histogram)
        cells += count;
    double largest_cell = 0;
    for (const PassStatistics& pass : statistics)
        largest_cell = std::max(largest_cell, pass.largest_cell);
    std::printf("cells / floor mean: %.0f cells, largest %.4f\n", cells, largest_cell);

    // union bound over the search
    const double search_cells = static_cast<double>(kSearchPasses) * kCompleteCells;
    auto search_bound = [&](double threshold) {
        double total = 0;
        for (int bin = 0; bin < kBins; ++bin) {
            double worst = -1e300;
            for (const std::vector<double>& pass_weights : weights)
                worst = std::max(worst, log_cell_bound(pooled[bin], pass_weights, threshold));
            total += static_cast<double>(kSearchPasses) * (kLastCompleteCell - kFirstCompleteCell + 1) *
                     std::exp(worst);
        }
        return total;
    };
    auto ideal_bound = [&](double threshold) {
        return search_cells * std::exp(log_gamma_tail(blocks, blocks * threshold));
    };

    std::printf("cell tail check (cells per pass above x: observed, Chernoff bound):\n");
    for (double edge : {1.15, 1.2, 1.25, 1.3, 1.35}) {
        double count = 0;
        for (int slot = static_cast<int>(edge / kCellStep + 0.5); slot < kCellBins; ++slot)
            count += cell_histogram[slot];
        std::printf("  x %.2f  %.3e  %.3e\n", edge, count / passes, search_bound(edge) / kSearchPasses);
    }

    double threshold = threshold_register / 4096.0;
    double bound = search_bound(threshold);
    std::vector<std::vector<double>> measured = weights;
    for (std::vector<double>& pass_weights : weights)
        std::fill(pass_weights.begin(), pass_weights.end(), 1.0);
    double unweighted = search_bound(threshold);
    weights = measured;
    std::printf("floor spread: bound at THRESHOLD with equal block means %.3e, with the worst pass's block means %.3e\n",
                unweighted, bound);
    std::printf("THRESHOLD %#06x (%.4f): search false-alarm bound %.3e (exponential cells without the bound: %.3e)\n",
                threshold_register, threshold, bound, ideal_bound(threshold));

    uint32_t low = 4096;
    uint32_t high = 4 * 4096;
    while (high - low > 1) {
        uint32_t middle = (low + high) / 2;
        if (search_bound(middle / 4096.0) <= target)
            high = middle;
        else
            low = middle;
    }
    std::printf("smallest THRESHOLD with bound <= %.1e: %#06x (%.4f), bound %.3e\n", target, high, high / 4096.0,
                search_bound(high / 4096.0));
    std::printf("search cells %.0f (336 passes x 9760), confirmation reruns replay the same capture\n", search_cells);
    std::printf("elapsed %.1f s\n", now() - started);
    return 0;
}
