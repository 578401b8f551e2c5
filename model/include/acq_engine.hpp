#ifndef ACQ_ENGINE_HPP
#define ACQ_ENGINE_HPP

#include <array>
#include <cstdint>
#include <functional>
#include <vector>

#include "acq_pass.hpp"
#include "acq_stages.hpp"

namespace acq {

namespace reg {
constexpr int kId = 0x0000;
constexpr int kStatus = 0x0001;
constexpr int kCommand = 0x0002;
constexpr int kDomainReset = 0x0003;
constexpr int kIrqStatus = 0x0004;
constexpr int kIrqEnable = 0x0005;
constexpr int kWatchdogKey = 0x0008;
constexpr int kWatchdogTimeout = 0x0009;
constexpr int kG2Init = 0x0010;
constexpr int kDoppler = 0x0011;
constexpr int kNhPattern = 0x0012;
constexpr int kPredDelay = 0x0013;
constexpr int kPredNhIndex = 0x0014;
constexpr int kThreshold = 0x0015;
constexpr int kRequantThreshold = 0x0016;
constexpr int kCaptureWords = 0x0018;
constexpr int kBlocksPerPass = 0x0019;
constexpr int kWindowFirst = 0x001A;
constexpr int kWindowCount = 0x001B;
constexpr int kHypothesisMask = 0x001C;
constexpr int kResultStatus = 0x0020;
constexpr int kResultDelay = 0x0021;
constexpr int kResultFrequency = 0x0022;
constexpr int kResultPeak = 0x0023;
constexpr int kResultFloorLow = 0x0024;
constexpr int kResultFloorHigh = 0x0025;
constexpr int kResultCell = 0x0026;
constexpr int kResultPass = 0x0027;
constexpr int kSearchProgress = 0x0028;
constexpr int kCaptureStatus = 0x0030;
constexpr int kCaptureCount = 0x0031;
constexpr int kEccSramA = 0x0040;
constexpr int kEccSramB = 0x0041;
constexpr int kEccCodeRam = 0x0042;
constexpr int kEccResultMap = 0x0043;
constexpr int kSpiErrors = 0x0044;
constexpr int kResultMap = 0x1000;
}

constexpr uint32_t kEngineId = 0xB31A0001;
constexpr uint32_t kThresholdReset = 0x1AB0;
constexpr uint32_t kRequantThresholdReset = 95;

struct MapEntry {
    uint32_t peak = 0;
    uint64_t floor = 0;
    int cell = 0;
    int bin = 0;
    bool error = false;
    bool valid = false;
};

uint32_t map_word(const MapEntry& entry, int word);

struct Candidate {
    int hypothesis = 0;
    int window = 0;
    int entry = 0;
    MapEntry values;
};

struct Confirmation {
    int tried = 0;
    int runs = 0;
    bool upset = false;
    bool out_of_time = false;
    bool confirmed = false;
    Candidate report;
};

bool ranks_above(const Candidate& a, const Candidate& b);

// ranked is in descending ratio, and run makes one confirmation run of a candidate's pass
Confirmation confirm(const std::vector<Candidate>& ranked, uint32_t threshold,
                     const std::function<Candidate(const Candidate&)>& run);

class Engine {
public:
    Engine();

    void reset();
    void write_register(int address, uint32_t data);
    uint32_t read_register(int address) const;

    Satellite satellite() const;
    bool capture(const CodeSource& source);
    Capture& capture_memory() { return capture_; }

    int run_pass(int hypothesis, int window, int entry);
    int search();

    const MapEntry& map_entry(int entry) const { return map_[entry]; }
    void set_threads(int threads) { threads_ = threads < 1 ? 1 : threads; }

private:
    struct PassJob {
        int hypothesis;
        int window;
        int entry;
    };

    PassResult execute(const PassJob& job, const std::vector<uint8_t>& code) const;
    void record(const PassJob& job, const PassResult& result);
    void clear_results();

    uint32_t domain_reset_ = 0;
    uint32_t irq_status_ = 0;
    uint32_t irq_enable_ = 0x7;
    uint32_t watchdog_timeout_ = 1000;
    uint32_t g2_init_ = 0;
    uint32_t doppler_ = 0;
    uint32_t nh_pattern_ = 0;
    uint32_t pred_delay_ = 0;
    uint32_t pred_nh_index_ = 0;
    uint32_t threshold_ = kThresholdReset;
    uint32_t requant_threshold_ = kRequantThresholdReset;
    uint32_t capture_words_ = kFullCaptureWords;
    uint32_t blocks_per_pass_ = 142;
    uint32_t window_first_ = 0;
    uint32_t window_count_ = kWindows;
    uint32_t hypothesis_mask_ = 0xF;

    std::array<uint32_t, 8> result_{};
    uint32_t passes_done_ = 0;
    uint32_t pass_errors_ = 0;
    uint32_t capture_status_ = 0;
    uint32_t capture_count_ = 0;
    bool capture_valid_ = false;
    bool search_done_ = false;
    bool detected_ = false;
    uint32_t ecc_corrected_[2] = {0, 0};
    uint32_t ecc_uncorrectable_[2] = {0, 0};

    Capture capture_;
    std::vector<MapEntry> map_;
    int threads_ = 1;
};

}

#endif
