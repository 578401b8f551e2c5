#ifndef ACQ_PASS_HPP
#define ACQ_PASS_HPP

#include <cstdint>
#include <functional>
#include <vector>

#include "acq_stages.hpp"

namespace acq {

// fills codes[0..count-1] with (I << 3) | Q for input samples first..first+count-1
using CodeSource = std::function<bool(int64_t first, int64_t count, uint8_t* codes)>;

struct EccCounts {
    uint32_t corrected[2] = {0, 0};
    uint32_t uncorrectable[2] = {0, 0};
};

class Capture {
public:
    bool build(const CodeSource& source, int words, int threshold);
    void clear();

    int words() const { return static_cast<int>(stored_.size()); }
    int64_t samples() const { return static_cast<int64_t>(stored_.size()) * kSamplesPerWord; }
    uint64_t stored_word(int word) const { return stored_[word]; }
    uint32_t replay_data(int word) const { return replay_[word]; }
    void flip(int word, uint64_t mask);

    EccCounts pass_ecc() const;

private:
    std::vector<uint64_t> stored_;
    std::vector<uint32_t> replay_;
    std::vector<int> flipped_;
};

struct PassSetup {
    PassParameters pass;
    std::vector<uint8_t> code;
    uint32_t nh_pattern = 0;
    int nh_index = 0;
};

PassSetup pass_setup(const Satellite& satellite, int hypothesis, int window);
PassSetup pass_setup(const Satellite& satellite, const std::vector<uint8_t>& code, int hypothesis, int window);

struct PassResult {
    bool error = false;
    Peak peak;
    EccCounts ecc;
};

class PassObserver {
public:
    virtual ~PassObserver() = default;
    virtual void segment(int block, int segment, const int32_t* sums_i, const int32_t* sums_q);
    virtual void block(int block, const std::vector<uint32_t>& magnitudes);
};

bool pass_fits(const Capture& capture, const PassParameters& pass);

PassResult run_pass(const Capture& capture, const PassSetup& setup, std::vector<uint32_t>* cells = nullptr,
                    PassObserver* observer = nullptr);
PassResult run_pass_reference(const Capture& capture, const PassSetup& setup, std::vector<uint32_t>* cells = nullptr,
                              PassObserver* observer = nullptr);

}

#endif
