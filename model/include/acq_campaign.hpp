#ifndef ACQ_CAMPAIGN_HPP
#define ACQ_CAMPAIGN_HPP

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace acq {

void parallel_for(int count, int threads, const std::function<void(int)>& body);

struct Interval {
    double low;
    double high;
};

double binomial_cdf(int successes, int trials, double probability);
Interval clopper_pearson(int successes, int trials, double confidence);

class Arguments {
public:
    Arguments(int argc, char** argv);

    double number(const std::string& name, double fallback);
    std::string text(const std::string& name, const std::string& fallback);
    bool flag(const std::string& name);
    bool complete() const;

private:
    std::vector<std::string> words_;
    std::vector<bool> used_;
};

}

#endif
