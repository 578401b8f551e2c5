#include <algorithm>
#include <random>

#include "acq_engine.hpp"
#include "acq_model.h"
#include "acq_stages.hpp"
#include "check.hpp"
#include "datapath.hpp"
#include "scenario.hpp"

namespace {

struct Candidate {
    int index;
    scenario::Entry entry;
};

// runs each pass alone through acq_model_run_pass, then the search, and checks the ranking and the report
std::vector<Candidate> check_search(const scenario::Satellite& satellite, const scenario::Signal& signal,
                                    int window_first, int window_count, int hypothesis_mask,
                                    int expected_candidates_at_least)
{
    std::vector<std::pair<int, int>> passes;
    for (int hypothesis = 0; hypothesis < 4; ++hypothesis)
        if ((hypothesis_mask >> hypothesis) & 1)
            for (int window = window_first; window < window_first + window_count; ++window)
                passes.push_back({hypothesis, window});

    int words = scenario::words_for(satellite, passes);
    if (!CHECK(scenario::load(satellite, signal, words)))
        return {};
    uint32_t threshold = acq_model_read_reg(acq::reg::kThreshold);

    std::vector<Candidate> candidates;
    std::vector<scenario::Entry> modelled(passes.size());
    for (size_t i = 0; i < passes.size(); ++i) {
        int index = 84 * passes[i].first + passes[i].second;
        CHECK_EQUAL(acq_model_run_pass(passes[i].first, passes[i].second, index), 0);
        modelled[i] = scenario::read_entry(index);
        if (datapath::above_threshold(modelled[i].peak, modelled[i].floor, threshold))
            candidates.push_back({index, modelled[i]});
    }
    std::sort(candidates.begin(), candidates.end(), [](const Candidate& a, const Candidate& b) {
        return datapath::ranks_before(a.entry.peak, a.entry.floor, a.index, b.entry.peak, b.entry.floor, b.index);
    });
    CHECK_MESSAGE(int(candidates.size()) >= expected_candidates_at_least, candidates.size() << " candidates");

    scenario::write_search(window_first, window_count, hypothesis_mask);
    CHECK_EQUAL(acq_model_search(), 0);

    // search passes against the modelled ones
    for (size_t i = 0; i < passes.size(); ++i) {
        int index = 84 * passes[i].first + passes[i].second;
        scenario::Entry entry = scenario::read_entry(index);
        CHECK_MESSAGE(entry.valid && entry.peak == modelled[i].peak && entry.floor == modelled[i].floor &&
                          entry.cell == modelled[i].cell && entry.bin == modelled[i].bin,
                      "map entry " << index);
    }

    uint32_t status = acq_model_read_reg(acq::reg::kResultStatus);
    if (candidates.empty()) {
        CHECK_EQUAL(status, 1u);
        for (int address = acq::reg::kResultDelay; address <= acq::reg::kResultPass; ++address)
            CHECK_MESSAGE(acq_model_read_reg(address) == 0, "register " << address);
        CHECK(!scenario::read_entry(336).valid);
        return candidates;
    }

    // best candidate confirmed by its rerun
    const Candidate& best = candidates.front();
    CHECK_EQUAL(status, 3u | 1u << 8);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kResultPass), uint32_t(best.index));
    scenario::Entry rerun = scenario::read_entry(336);
    CHECK(rerun.valid && !rerun.error && rerun.peak == best.entry.peak && rerun.floor == best.entry.floor &&
          rerun.cell == best.entry.cell && rerun.bin == best.entry.bin);
    CHECK(!scenario::read_entry(337).valid);

    int hypothesis = best.index / 84;
    int window = best.index % 84;
    datapath::Pass parameters = scenario::pass(satellite, hypothesis, window);
    CHECK_EQUAL(scenario::signed_register(acq::reg::kResultDelay),
                int32_t(datapath::reported_delay(parameters.base, parameters.midpoint, best.entry.cell,
                                                 best.entry.bin)));
    CHECK_EQUAL(scenario::signed_register(acq::reg::kResultFrequency),
                datapath::reported_frequency(parameters.f_h, best.entry.bin));
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kResultPeak), best.entry.peak);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kResultFloorLow), uint32_t(best.entry.floor));
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kResultFloorHigh), uint32_t(best.entry.floor >> 32));
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kResultCell),
                uint32_t(best.entry.cell) | uint32_t(best.entry.bin) << 8 | uint32_t(hypothesis) << 16 |
                    uint32_t(window) << 18);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kSearchProgress) >> 16 & 0x1FF, 0u);
    return candidates;
}

}

TEST(threshold_comparison)
{
    struct Case {
        uint64_t peak, floor;
        uint32_t threshold;
    };
    // each case lies exactly on the threshold, so one more in the peak crosses it
    const Case exact[] = {
        {6832, 6832ull * 9760 * 4096 / 0x1AB0, 0x1AB0},
        {0x1AB0ull * 614000, 614000ull * 9760 * 4096, 0x1AB0},
        {4294967295ull, 4294967295ull * 9760, 4096},
    };
    for (const Case& item : exact) {
        CHECK((unsigned __int128)item.peak * 9760 * 4096 == (unsigned __int128)item.threshold * item.floor);
        CHECK(!acq::above_threshold(uint32_t(item.peak), item.floor, item.threshold));
        if (item.peak < 0xFFFFFFFFu)
            CHECK(acq::above_threshold(uint32_t(item.peak + 1), item.floor, item.threshold));
        CHECK(acq::above_threshold(uint32_t(item.peak), item.floor - 1, item.threshold));
    }

    CHECK(acq::above_threshold(1, 1000, 0));
    CHECK(!acq::above_threshold(0, 1000, 0));
    CHECK(!acq::above_threshold(0, 0, 0x1AB0));

    std::mt19937_64 random(81);
    for (int trial = 0; trial < 100000; ++trial) {
        uint32_t peak = uint32_t(random());
        uint64_t floor = random() & ((uint64_t(1) << 48) - 1);
        if (trial % 2)
            floor = uint64_t(peak) * 9760 / (1 + random() % 16) + random() % 1000;
        uint32_t threshold = uint32_t(random() & 0xFFFF);
        CHECK_MESSAGE(acq::above_threshold(peak, floor, threshold) == datapath::above_threshold(peak, floor, threshold),
                      peak << " " << floor << " " << threshold);
    }
}

TEST(confirmation_ranking_ties_and_cross_multiplication)
{
    // equal ratios go to the lower pass index
    CHECK(acq::ranks_before(3, 6, 4, 2, 4, 9));
    CHECK(!acq::ranks_before(2, 4, 9, 3, 6, 4));
    CHECK(acq::ranks_before(2, 4, 4, 3, 6, 9));
    CHECK(!acq::ranks_before(3, 6, 9, 2, 4, 4));
    CHECK(!acq::ranks_before(5, 10, 7, 5, 10, 7));
    CHECK(acq::ranks_before(0, 0, 1, 0, 0, 2));

    // neighbours whose ratios differ by one part in 2^80 need the exact products
    const uint64_t peak_a = 4294967295ull;
    const uint64_t floor_b = 1 + (peak_a - 1) * 32768;
    const uint64_t floor_a = floor_b + 32768;
    const uint64_t peak_b = peak_a - 1;
    CHECK((unsigned __int128)peak_a * floor_b - (unsigned __int128)peak_b * floor_a == 1);
    CHECK(floor_a < (uint64_t(1) << 48));
    CHECK(double(peak_a) / double(floor_a) == double(peak_b) / double(floor_b));
    CHECK(acq::ranks_before(uint32_t(peak_a), floor_a, 300, uint32_t(peak_b), floor_b, 2));
    CHECK(!acq::ranks_before(uint32_t(peak_b), floor_b, 2, uint32_t(peak_a), floor_a, 300));

    // a larger peak with a proportionally larger floor ranks lower
    CHECK(acq::ranks_before(1000, 9760000, 50, 2001, 19520000 * 2 + 1, 3));

    std::mt19937_64 random(82);
    std::vector<std::pair<uint32_t, uint64_t>> entries;
    for (int trial = 0; trial < 200000; ++trial) {
        uint32_t peak_x = uint32_t(random());
        uint64_t floor_x = random() & ((uint64_t(1) << 48) - 1);
        uint32_t peak_y = trial % 3 ? uint32_t(random()) : peak_x;
        uint64_t floor_y = trial % 5 ? random() & ((uint64_t(1) << 48) - 1) : floor_x;
        int index_x = int(random() % 353), index_y = int(random() % 353);
        CHECK_MESSAGE(acq::ranks_before(peak_x, floor_x, index_x, peak_y, floor_y, index_y) ==
                          datapath::ranks_before(peak_x, floor_x, index_x, peak_y, floor_y, index_y),
                      peak_x << "/" << floor_x << " #" << index_x << " against " << peak_y << "/" << floor_y << " #"
                             << index_y);
    }
}

TEST(search_ranks_candidates_by_ratio)
{
    // signal on the boundary of hypotheses 1 and 2, the better ratio has the lower peak
    scenario::Satellite satellite;
    satellite.doppler = 150;
    satellite.pred_delay = 6000;
    satellite.nh_index = 9;
    satellite.blocks = 2;
    scenario::Signal signal;
    signal.cn0_dbhz = 42;
    signal.doppler_hz = 150;
    signal.delay = 6000 - 2222.5;
    signal.nh_index = 9;
    signal.noise_seed = 46;

    scenario::Truth truth = scenario::locate(satellite, signal.delay, signal.doppler_hz);
    CHECK_EQUAL(truth.hypothesis, 2);
    std::vector<Candidate> candidates = check_search(satellite, signal, truth.window, 2, 0x6, 2);
    CHECK(candidates.size() >= 2 && candidates[0].entry.peak < candidates[1].entry.peak);
}

TEST(search_ranks_noise_candidates)
{
    // every noise pass a candidate
    scenario::Satellite satellite;
    satellite.pred_delay = 3000;
    satellite.nh_index = 2;
    satellite.blocks = 1;
    satellite.threshold = 0;
    scenario::Signal signal;
    signal.on = false;
    signal.noise_seed = 25;
    check_search(satellite, signal, 40, 3, 0x9, 6);
}

TEST(search_without_candidates)
{
    scenario::Satellite satellite;
    satellite.pred_delay = 3000;
    satellite.blocks = 2;
    satellite.threshold = 0xFFFF;
    scenario::Signal signal;
    signal.on = false;
    signal.noise_seed = 23;
    check_search(satellite, signal, 10, 2, 0x2, 0);
}

namespace {

// candidates are passes 0, 1, 2 and so on in rank order, and each run of a pass takes the next planted
// values of that pass, or its original values once they run out
struct PlantedRuns {
    std::vector<acq::Candidate> ranked;
    std::vector<std::vector<acq::MapEntry>> runs;
    std::vector<int> made;
    std::vector<int> order;
    int next_entry = 336;

    explicit PlantedRuns(const std::vector<std::pair<uint32_t, uint64_t>>& originals)
    {
        for (size_t index = 0; index < originals.size(); ++index) {
            acq::Candidate candidate;
            candidate.window = int(index);
            candidate.entry = int(index);
            candidate.values = values(originals[index].first, originals[index].second);
            ranked.push_back(candidate);
        }
        runs.resize(ranked.size());
        made.assign(ranked.size(), 0);
        for (size_t index = 1; index < ranked.size(); ++index)
            CHECK(acq::ranks_above(ranked[index - 1], ranked[index]));
    }

    static acq::MapEntry values(uint32_t peak, uint64_t floor)
    {
        acq::MapEntry entry;
        entry.peak = peak;
        entry.floor = floor;
        entry.cell = int(peak % 244);
        entry.bin = int(floor % 40);
        entry.valid = true;
        return entry;
    }

    void plant(int pass, uint32_t peak, uint64_t floor) { runs[pass].push_back(values(peak, floor)); }

    acq::Confirmation confirm(uint32_t threshold)
    {
        return acq::confirm(ranked, threshold, [this](const acq::Candidate& candidate) {
            int pass = candidate.window;
            acq::Candidate run = candidate;
            run.entry = next_entry++;
            run.values = made[pass] < int(runs[pass].size()) ? runs[pass][made[pass]] : ranked[pass].values;
            ++made[pass];
            order.push_back(pass);
            return run;
        });
    }
};

void check_report(const acq::Confirmation& outcome, int pass, int entry, uint32_t peak, uint64_t floor)
{
    CHECK(outcome.confirmed);
    CHECK_EQUAL(outcome.report.window, pass);
    CHECK_EQUAL(outcome.report.entry, entry);
    CHECK_EQUAL(outcome.report.values.peak, peak);
    CHECK_EQUAL(outcome.report.values.floor, floor);
}

}

TEST(confirmation_outcomes_without_a_held_candidate)
{
    // rerun equal
    PlantedRuns equal({{900, 1000}, {800, 1000}});
    acq::Confirmation outcome = equal.confirm(0);
    check_report(outcome, 0, 0, 900, 1000);
    CHECK(outcome.tried == 1 && outcome.runs == 1 && !outcome.upset && !outcome.out_of_time);

    // third run equal to the original
    PlantedRuns original({{900, 1000}, {800, 1000}});
    original.plant(0, 950, 1000);
    outcome = original.confirm(0);
    check_report(outcome, 0, 0, 900, 1000);
    CHECK(outcome.tried == 1 && outcome.runs == 2 && !outcome.upset);

    // three different runs, then the next candidate
    PlantedRuns upset({{900, 1000}, {800, 1000}});
    upset.plant(0, 950, 1000);
    upset.plant(0, 960, 1000);
    outcome = upset.confirm(0);
    check_report(outcome, 1, 1, 800, 1000);
    CHECK(outcome.tried == 2 && outcome.runs == 3 && outcome.upset);

    // third run equal to a rerun below threshold
    PlantedRuns below({{900, 1000}, {800, 1000}});
    below.plant(0, 600, 4000000);
    below.plant(0, 600, 4000000);
    outcome = below.confirm(0x1AB0);
    check_report(outcome, 1, 1, 800, 1000);
    CHECK(outcome.tried == 2 && outcome.upset);
}

TEST(confirmation_held_candidate_ranked_again)
{
    // held and still first: reported at once with the rerun's values and entry
    PlantedRuns first({{900, 1000}, {800, 1000}});
    first.plant(0, 850, 1000);
    first.plant(0, 850, 1000);
    acq::Confirmation outcome = first.confirm(0);
    check_report(outcome, 0, 336, 850, 1000);
    CHECK(outcome.tried == 1 && outcome.runs == 2 && !outcome.upset && !outcome.out_of_time);
    CHECK_EQUAL(first.made[1], 0);

    // equal ratios after the hold go to the lower pass index, which is the held one here
    PlantedRuns tie({{900, 1000}, {800, 1000}});
    tie.plant(0, 1600, 2000);
    tie.plant(0, 1600, 2000);
    outcome = tie.confirm(0);
    check_report(outcome, 0, 336, 1600, 2000);

    // outranked by a candidate that then confirms: that candidate is reported
    PlantedRuns outranked({{900, 1000}, {800, 1000}, {700, 1000}});
    outranked.plant(0, 750, 1000);
    outranked.plant(0, 750, 1000);
    outcome = outranked.confirm(0);
    check_report(outcome, 1, 1, 800, 1000);
    CHECK(outcome.tried == 2 && outcome.runs == 3 && !outcome.upset);
    CHECK(outranked.order == std::vector<int>({0, 0, 1}));

    // the outranking candidate is an upset: the held one comes back ahead of the third candidate
    PlantedRuns returns({{900, 1000}, {800, 1000}, {700, 1000}});
    returns.plant(0, 750, 1000);
    returns.plant(0, 750, 1000);
    returns.plant(1, 810, 1000);
    returns.plant(1, 820, 1000);
    outcome = returns.confirm(0);
    check_report(outcome, 0, 336, 750, 1000);
    CHECK(outcome.tried == 2 && outcome.runs == 4 && outcome.upset && !outcome.out_of_time);
    CHECK_EQUAL(returns.made[2], 0);

    // no untried candidate left
    PlantedRuns last({{900, 1000}, {800, 1000}});
    last.plant(0, 100, 1000);
    last.plant(0, 100, 1000);
    last.plant(1, 810, 1000);
    last.plant(1, 820, 1000);
    outcome = last.confirm(0);
    check_report(outcome, 0, 336, 100, 1000);
    CHECK(outcome.tried == 2 && outcome.upset);

    // a later hold replaces the earlier one, which stays tried although it ranks higher
    PlantedRuns replaced({{900, 1000}, {800, 1000}});
    replaced.plant(0, 700, 1000);
    replaced.plant(0, 700, 1000);
    replaced.plant(1, 600, 1000);
    replaced.plant(1, 600, 1000);
    outcome = replaced.confirm(0);
    check_report(outcome, 1, 338, 600, 1000);
    CHECK(outcome.tried == 2 && outcome.runs == 4 && !outcome.upset);
}

TEST(confirmation_held_candidate_at_the_run_limit)
{
    // a hold first, seven upsets, and a ninth rerun that differs at the limit
    std::vector<std::pair<uint32_t, uint64_t>> originals;
    for (int index = 0; index < 10; ++index)
        originals.push_back({uint32_t(900 - 10 * index), 1000});
    PlantedRuns limit(originals);
    limit.plant(0, 500, 1000);
    limit.plant(0, 500, 1000);
    for (int index = 1; index < 9; ++index) {
        limit.plant(index, 999, 1000);
        limit.plant(index, 998, 1000);
    }
    acq::Confirmation outcome = limit.confirm(0);
    check_report(outcome, 0, 336, 500, 1000);
    CHECK_EQUAL(outcome.runs, acq::kMaxConfirmationRuns);
    CHECK(outcome.tried == 9 && outcome.upset && outcome.out_of_time);
    CHECK(limit.made[8] == 1 && limit.made[9] == 0);

    // without the hold nothing is confirmed
    limit = PlantedRuns(originals);
    for (int index = 0; index < 9; ++index) {
        limit.plant(index, 999, 1000);
        limit.plant(index, 998, 1000);
    }
    outcome = limit.confirm(0);
    CHECK(!outcome.confirmed && outcome.tried == 9 && outcome.upset && outcome.out_of_time);
}
