#include "acq_engine.hpp"

#include <algorithm>
#include <atomic>
#include <cstdlib>
#include <thread>

#include "acq_code.hpp"

namespace acq {

namespace {

constexpr int kResultStatusSlot = 0;
constexpr int kResultDelaySlot = 1;
constexpr int kResultFrequencySlot = 2;
constexpr int kResultPeakSlot = 3;
constexpr int kResultFloorLowSlot = 4;
constexpr int kResultFloorHighSlot = 5;
constexpr int kResultCellSlot = 6;
constexpr int kResultPassSlot = 7;

uint32_t saturating_add(uint32_t counter, uint32_t increment)
{
    uint32_t sum = counter + increment;
    return sum > 0xFFFF ? 0xFFFF : sum;
}

int64_t sign_extend(uint32_t value, int bits)
{
    uint32_t sign = 1u << (bits - 1);
    return static_cast<int64_t>((value ^ sign)) - static_cast<int64_t>(sign);
}

bool same_run(const MapEntry& a, const MapEntry& b)
{
    return a.cell == b.cell && a.bin == b.bin && a.peak == b.peak && a.floor == b.floor;
}

int default_threads()
{
    if (const char* text = std::getenv("ACQ_MODEL_THREADS"))
        return std::max(1, std::atoi(text));
    unsigned hardware = std::thread::hardware_concurrency();
    return static_cast<int>(std::clamp(hardware, 1u, 4u));
}

}

uint32_t map_word(const MapEntry& entry, int word)
{
    switch (word) {
    case 0:
        return entry.peak;
    case 1:
        return static_cast<uint32_t>(entry.floor & 0xFFFFFFFFu);
    case 2:
        return static_cast<uint32_t>((entry.floor >> 32) & 0xFFFF) | (static_cast<uint32_t>(entry.cell & 0xFF) << 16) |
               (static_cast<uint32_t>(entry.bin & 0x3F) << 24) | (entry.error ? 1u << 30 : 0) |
               (entry.valid ? 1u << 31 : 0);
    default:
        return 0;
    }
}

Engine::Engine() : map_(kMapEntries), threads_(default_threads()) { reset(); }

void Engine::reset()
{
    domain_reset_ = 0;
    irq_status_ = 0;
    irq_enable_ = 0x7;
    watchdog_timeout_ = 1000;
    g2_init_ = 0;
    doppler_ = 0;
    nh_pattern_ = 0;
    pred_delay_ = 0;
    pred_nh_index_ = 0;
    threshold_ = kThresholdReset;
    requant_threshold_ = kRequantThresholdReset;
    capture_words_ = kFullCaptureWords;
    blocks_per_pass_ = 142;
    window_first_ = 0;
    window_count_ = kWindows;
    hypothesis_mask_ = 0xF;
    passes_done_ = 0;
    pass_errors_ = 0;
    capture_status_ = 0;
    capture_count_ = 0;
    capture_valid_ = false;
    search_done_ = false;
    detected_ = false;
    for (int side = 0; side < 2; ++side) {
        ecc_corrected_[side] = 0;
        ecc_uncorrectable_[side] = 0;
    }
    capture_.clear();
    clear_results();
}

void Engine::clear_results()
{
    result_.fill(0);
    std::fill(map_.begin(), map_.end(), MapEntry());
}

void Engine::write_register(int address, uint32_t data)
{
    switch (address) {
    case reg::kDomainReset:
        domain_reset_ = data & 0x7;
        break;
    case reg::kIrqStatus:
        irq_status_ &= ~(data & 0xF);
        break;
    case reg::kIrqEnable:
        irq_enable_ = data & 0xF;
        break;
    case reg::kWatchdogTimeout:
        if ((data & 0xFFFF) != 0)
            watchdog_timeout_ = data & 0xFFFF;
        break;
    case reg::kG2Init:
        g2_init_ = data & 0x1FFF;
        break;
    case reg::kDoppler:
        doppler_ = data & 0xFFFF;
        break;
    case reg::kNhPattern:
        nh_pattern_ = data & 0xFFFFF;
        break;
    case reg::kPredDelay:
        pred_delay_ = data & 0xFFFFFF;
        break;
    case reg::kPredNhIndex:
        pred_nh_index_ = data & 0x1F;
        break;
    case reg::kThreshold:
        threshold_ = data & 0xFFFF;
        break;
    case reg::kRequantThreshold:
        requant_threshold_ = data & 0xFF;
        break;
    case reg::kCaptureWords:
        capture_words_ = data & 0x7FFFFF;
        break;
    case reg::kBlocksPerPass:
        blocks_per_pass_ = data & 0xFF;
        break;
    case reg::kWindowFirst:
        window_first_ = data & 0x7F;
        break;
    case reg::kWindowCount:
        window_count_ = data & 0x7F;
        break;
    case reg::kHypothesisMask:
        hypothesis_mask_ = data & 0xF;
        break;
    default:
        break;
    }
}

uint32_t Engine::read_register(int address) const
{
    if (address >= reg::kResultMap && address < reg::kResultMap + 4 * kMapEntries) {
        int offset = address - reg::kResultMap;
        return map_word(map_[offset >> 2], offset & 3);
    }

    switch (address) {
    case reg::kId:
        return kEngineId;
    case reg::kStatus:
        return (capture_valid_ ? 1u : 0) | (search_done_ ? 1u << 3 : 0) | (detected_ ? 1u << 4 : 0) | (1u << 7);
    case reg::kDomainReset:
        return domain_reset_;
    case reg::kIrqStatus:
        return irq_status_;
    case reg::kIrqEnable:
        return irq_enable_;
    case reg::kWatchdogTimeout:
        return watchdog_timeout_;
    case reg::kG2Init:
        return g2_init_;
    case reg::kDoppler:
        return doppler_;
    case reg::kNhPattern:
        return nh_pattern_;
    case reg::kPredDelay:
        return pred_delay_;
    case reg::kPredNhIndex:
        return pred_nh_index_;
    case reg::kThreshold:
        return threshold_;
    case reg::kRequantThreshold:
        return requant_threshold_;
    case reg::kCaptureWords:
        return capture_words_;
    case reg::kBlocksPerPass:
        return blocks_per_pass_;
    case reg::kWindowFirst:
        return window_first_;
    case reg::kWindowCount:
        return window_count_;
    case reg::kHypothesisMask:
        return hypothesis_mask_;
    case reg::kResultStatus:
        return result_[kResultStatusSlot];
    case reg::kResultDelay:
        return result_[kResultDelaySlot];
    case reg::kResultFrequency:
        return result_[kResultFrequencySlot];
    case reg::kResultPeak:
        return result_[kResultPeakSlot];
    case reg::kResultFloorLow:
        return result_[kResultFloorLowSlot];
    case reg::kResultFloorHigh:
        return result_[kResultFloorHighSlot];
    case reg::kResultCell:
        return result_[kResultCellSlot];
    case reg::kResultPass:
        return result_[kResultPassSlot];
    case reg::kSearchProgress:
        return (passes_done_ & 0x1FF) | ((pass_errors_ & 0x1FF) << 16);
    case reg::kCaptureStatus:
        return capture_status_;
    case reg::kCaptureCount:
        return capture_count_;
    case reg::kEccSramA:
        return ecc_corrected_[0] | (ecc_uncorrectable_[0] << 16);
    case reg::kEccSramB:
        return ecc_corrected_[1] | (ecc_uncorrectable_[1] << 16);
    default:
        return 0;
    }
}

Satellite Engine::satellite() const
{
    Satellite satellite;
    satellite.g2_init = g2_init_;
    satellite.doppler = static_cast<int>(sign_extend(doppler_, 16));
    satellite.nh_pattern = nh_pattern_;
    satellite.pred_delay = sign_extend(pred_delay_, 24);
    satellite.pred_nh_index = static_cast<int>(pred_nh_index_);
    satellite.blocks = static_cast<int>(blocks_per_pass_);
    return satellite;
}

bool Engine::capture(const CodeSource& source)
{
    capture_valid_ = false;
    capture_status_ = 0;
    capture_count_ = 0;
    int words = static_cast<int>(std::min<uint32_t>(capture_words_, kFullCaptureWords));
    if (!capture_.build(source, words, static_cast<int>(requant_threshold_)))
        return false;
    capture_valid_ = true;
    capture_status_ = 0x7;
    capture_count_ = static_cast<uint32_t>(words);
    irq_status_ |= 0x2;
    return true;
}

PassResult Engine::execute(const PassJob& job, const std::vector<uint8_t>& code) const
{
    return acq::run_pass(capture_, pass_setup(satellite(), code, job.hypothesis, job.window));
}

void Engine::record(const PassJob& job, const PassResult& result)
{
    MapEntry& entry = map_[job.entry];
    entry = MapEntry();
    entry.valid = true;
    entry.error = result.error;
    if (!result.error) {
        entry.peak = result.peak.peak;
        entry.floor = result.peak.floor;
        entry.cell = result.peak.cell;
        entry.bin = result.peak.bin;
    }

    for (int side = 0; side < 2; ++side) {
        ecc_corrected_[side] = saturating_add(ecc_corrected_[side], result.ecc.corrected[side]);
        ecc_uncorrectable_[side] = saturating_add(ecc_uncorrectable_[side], result.ecc.uncorrectable[side]);
    }
    passes_done_ = std::min<uint32_t>(passes_done_ + 1, 0x1FF);
    if (result.error)
        pass_errors_ = std::min<uint32_t>(pass_errors_ + 1, 0x1FF);
}

int Engine::run_pass(int hypothesis, int window, int entry)
{
    if (hypothesis < 0 || hypothesis >= kHypotheses || window < 0 || window >= kWindows || entry < 0 ||
        entry >= kMapEntries)
        return -1;
    PassJob job{hypothesis, window, entry};
    PassResult result = execute(job, b3i_code(g2_init_));
    record(job, result);
    return result.error ? -2 : 0;
}

bool ranks_above(const Candidate& a, const Candidate& b)
{
    return ranks_before(a.values.peak, a.values.floor, pass_index(a.hypothesis, a.window), b.values.peak,
                        b.values.floor, pass_index(b.hypothesis, b.window));
}

Confirmation confirm(const std::vector<Candidate>& ranked, uint32_t threshold,
                     const std::function<Candidate(const Candidate&)>& run)
{
    Confirmation outcome;
    Candidate held;
    bool holding = false;

    for (const Candidate& candidate : ranked) {
        if (outcome.runs >= kMaxConfirmationRuns) {
            outcome.out_of_time = true;
            break;
        }
        if (holding && ranks_above(held, candidate))
            break;

        ++outcome.tried;
        Candidate second = run(candidate);
        ++outcome.runs;
        if (same_run(second.values, candidate.values)) {
            outcome.confirmed = true;
            outcome.report = candidate;
            return outcome;
        }
        if (outcome.runs >= kMaxConfirmationRuns) {
            outcome.out_of_time = true;
            break;
        }

        Candidate third = run(candidate);
        ++outcome.runs;
        if (same_run(third.values, candidate.values)) {
            outcome.confirmed = true;
            outcome.report = candidate;
            return outcome;
        }

        // held with the rerun's values and ranked again against the untried candidates, because an
        // upset original may have put it ahead of a better pass
        const MapEntry& rerun = second.values;
        if (same_run(third.values, rerun) && above_threshold(rerun.peak, rerun.floor, threshold)) {
            held = second;
            holding = true;
        } else {
            outcome.upset = true;
        }
    }

    if (holding) {
        outcome.confirmed = true;
        outcome.report = held;
    }
    return outcome;
}

int Engine::search()
{
    if (!capture_valid_)
        return -1;

    clear_results();
    passes_done_ = 0;
    pass_errors_ = 0;
    search_done_ = false;
    detected_ = false;

    std::vector<PassJob> jobs;
    int last_window = std::min<int>(kWindows, static_cast<int>(window_first_ + window_count_));
    for (int hypothesis = 0; hypothesis < kHypotheses; ++hypothesis) {
        if (!((hypothesis_mask_ >> hypothesis) & 1))
            continue;
        for (int window = static_cast<int>(window_first_); window < last_window; ++window)
            jobs.push_back(PassJob{hypothesis, window, pass_index(hypothesis, window)});
    }

    std::vector<uint8_t> code = b3i_code(g2_init_);
    std::vector<PassResult> results(jobs.size());
    std::atomic<size_t> next{0};
    auto worker = [&]() {
        for (size_t job = next++; job < jobs.size(); job = next++)
            results[job] = execute(jobs[job], code);
    };
    int workers = std::min<int>(threads_, static_cast<int>(jobs.size()));
    std::vector<std::thread> pool;
    for (int i = 1; i < workers; ++i)
        pool.emplace_back(worker);
    worker();
    for (std::thread& thread : pool)
        thread.join();
    for (size_t job = 0; job < jobs.size(); ++job)
        record(jobs[job], results[job]);

    // candidates in descending peak to floor ratio
    std::vector<Candidate> candidates;
    for (const PassJob& job : jobs) {
        const MapEntry& entry = map_[job.entry];
        if (entry.valid && !entry.error && above_threshold(entry.peak, entry.floor, threshold_))
            candidates.push_back(Candidate{job.hypothesis, job.window, job.entry, entry});
    }
    std::sort(candidates.begin(), candidates.end(), ranks_above);

    int next_entry = kSearchPasses;
    Confirmation outcome = confirm(candidates, threshold_, [&](const Candidate& candidate) {
        PassJob copy{candidate.hypothesis, candidate.window, next_entry++};
        record(copy, execute(copy, code));
        return Candidate{candidate.hypothesis, candidate.window, copy.entry, map_[copy.entry]};
    });

    result_.fill(0);
    uint32_t status = 1u | (outcome.confirmed ? 2u : 0) | (outcome.upset ? 4u : 0) |
                      (outcome.out_of_time ? 8u : 0) | (static_cast<uint32_t>(std::min(outcome.tried, 255)) << 8);
    result_[kResultStatusSlot] = status;
    if (outcome.confirmed) {
        const Candidate& report = outcome.report;
        PassParameters pass = pass_parameters(satellite(), report.hypothesis, report.window);
        result_[kResultDelaySlot] =
            static_cast<uint32_t>(reported_delay(pass.base, pass.midpoint, report.values.cell, report.values.bin));
        result_[kResultFrequencySlot] = static_cast<uint32_t>(reported_frequency(pass.f_h, report.values.bin));
        result_[kResultPeakSlot] = report.values.peak;
        result_[kResultFloorLowSlot] = static_cast<uint32_t>(report.values.floor & 0xFFFFFFFFu);
        result_[kResultFloorHighSlot] = static_cast<uint32_t>((report.values.floor >> 32) & 0xFFFF);
        result_[kResultCellSlot] = static_cast<uint32_t>(report.values.cell) |
                                   (static_cast<uint32_t>(report.values.bin) << 8) |
                                   (static_cast<uint32_t>(report.hypothesis) << 16) |
                                   (static_cast<uint32_t>(report.window) << 18);
        result_[kResultPassSlot] = static_cast<uint32_t>(report.entry);
    }

    search_done_ = true;
    detected_ = outcome.confirmed;
    irq_status_ |= 0x1;
    if (pass_errors_ > 0)
        irq_status_ |= 0x8;
    return 0;
}

}
