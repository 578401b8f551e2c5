#include "acq_campaign.hpp"

#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <thread>

namespace acq {

void parallel_for(int count, int threads, const std::function<void(int)>& body)
{
    std::atomic<int> next{0};
    auto worker = [&]() {
        for (int item = next++; item < count; item = next++)
            body(item);
    };
    int workers = std::max(1, std::min(threads, count));
    std::vector<std::thread> pool;
    for (int i = 1; i < workers; ++i)
        pool.emplace_back(worker);
    worker();
    for (std::thread& thread : pool)
        thread.join();
}

double binomial_cdf(int successes, int trials, double probability)
{
    if (successes < 0)
        return 0.0;
    if (successes >= trials)
        return 1.0;
    if (probability <= 0.0)
        return 1.0;
    if (probability >= 1.0)
        return 0.0;
    double total = 0.0;
    for (int i = 0; i <= successes; ++i) {
        double log_term = std::lgamma(trials + 1.0) - std::lgamma(i + 1.0) - std::lgamma(trials - i + 1.0) +
                          i * std::log(probability) + (trials - i) * std::log1p(-probability);
        total += std::exp(log_term);
    }
    return std::min(1.0, total);
}

Interval clopper_pearson(int successes, int trials, double confidence)
{
    double tail = 0.5 * (1.0 - confidence);
    Interval interval{0.0, 1.0};
    if (successes > 0) {
        double low = 0.0;
        double high = 1.0;
        for (int step = 0; step < 80; ++step) {
            double middle = 0.5 * (low + high);
            if (1.0 - binomial_cdf(successes - 1, trials, middle) < tail)
                low = middle;
            else
                high = middle;
        }
        interval.low = low;
    }
    if (successes < trials) {
        double low = 0.0;
        double high = 1.0;
        for (int step = 0; step < 80; ++step) {
            double middle = 0.5 * (low + high);
            if (binomial_cdf(successes, trials, middle) > tail)
                low = middle;
            else
                high = middle;
        }
        interval.high = high;
    }
    return interval;
}

Arguments::Arguments(int argc, char** argv)
{
    for (int i = 1; i < argc; ++i)
        words_.push_back(argv[i]);
    used_.assign(words_.size(), false);
}

double Arguments::number(const std::string& name, double fallback)
{
    for (size_t i = 0; i + 1 < words_.size(); ++i) {
        if (words_[i] == "--" + name) {
            used_[i] = used_[i + 1] = true;
            return std::strtod(words_[i + 1].c_str(), nullptr);
        }
    }
    return fallback;
}

std::string Arguments::text(const std::string& name, const std::string& fallback)
{
    for (size_t i = 0; i + 1 < words_.size(); ++i) {
        if (words_[i] == "--" + name) {
            used_[i] = used_[i + 1] = true;
            return words_[i + 1];
        }
    }
    return fallback;
}

bool Arguments::flag(const std::string& name)
{
    for (size_t i = 0; i < words_.size(); ++i) {
        if (words_[i] == "--" + name) {
            used_[i] = true;
            return true;
        }
    }
    return false;
}

bool Arguments::complete() const
{
    bool all = true;
    for (size_t i = 0; i < words_.size(); ++i) {
        if (!used_[i]) {
            std::fprintf(stderr, "unknown argument %s\n", words_[i].c_str());
            all = false;
        }
    }
    return all;
}

}
