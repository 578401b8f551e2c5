#include "acq_engine.hpp"
#include "acq_model.h"
#include "acq_pass.hpp"
#include "acq_synth.hpp"
#include "check.hpp"
#include "datapath.hpp"
#include "scenario.hpp"

namespace {

class SegmentRecorder : public acq::PassObserver {
public:
    std::vector<int32_t> sums_i = std::vector<int32_t>(32 * 256, 0);
    std::vector<int32_t> sums_q = std::vector<int32_t>(32 * 256, 0);

    void segment(int block, int segment, const int32_t* segment_i, const int32_t* segment_q) override
    {
        if (block != 0)
            return;
        for (int lane = 0; lane < 256; ++lane) {
            sums_i[segment * 256 + lane] = segment_i[lane];
            sums_q[segment * 256 + lane] = segment_q[lane];
        }
    }

    void block(int, const std::vector<uint32_t>&) override {}
};

acq::Satellite model_satellite(const scenario::Satellite& satellite)
{
    acq::Satellite result;
    result.g2_init = satellite.g2_init;
    result.doppler = satellite.doppler;
    result.nh_pattern = satellite.nh_pattern;
    result.pred_delay = satellite.pred_delay;
    result.pred_nh_index = satellite.nh_index;
    result.blocks = satellite.blocks;
    return result;
}

acq::Synthesizer synthesizer(const scenario::Satellite& satellite, const scenario::Signal& signal)
{
    acq::Synthesizer synth;
    synth.set("signal", signal.on ? 1.0 : 0.0);
    synth.set("cn0_dbhz", signal.cn0_dbhz);
    synth.set("doppler_hz", signal.doppler_hz);
    synth.set("delay", signal.delay);
    synth.set("nh_index", signal.nh_index);
    synth.set("g2_init", signal.g2_init);
    synth.set("carrier_phase", signal.carrier_phase);
    synth.set("noise_seed", signal.noise_seed);
    synth.set("data_seed", signal.data_seed);
    synth.set("nh_pattern", satellite.nh_pattern);
    return synth;
}

void check_entry(const scenario::Entry& entry, const datapath::PassResult& expected, const char* what)
{
    CHECK_MESSAGE(entry.valid && !entry.error, what);
    CHECK_MESSAGE(entry.peak == expected.peak && entry.floor == expected.floor && entry.cell == expected.cell &&
                      entry.bin == expected.bin,
                  what << ": map entry peak " << entry.peak << " floor " << entry.floor << " cell " << entry.cell
                       << " bin " << entry.bin << ", expected " << expected.peak << " " << expected.floor << " "
                       << expected.cell << " " << expected.bin);
}

// every complete cell and every cell written by block 0, and the lane sums of block 0
void check_cells(const std::vector<uint32_t>& cells, const datapath::PassResult& expected, const char* what)
{
    int differences = 0;
    for (int index = 0; index < 256 * 40; ++index) {
        int cell = index / 40;
        bool compared = expected.written[index] || (cell >= 6 && cell <= 249);
        if (compared && cells[index] != expected.cells[index] && differences++ < 5)
            CHECK_MESSAGE(false, what << ": cell " << cell << " bin " << index % 40 << " holds " << cells[index]
                                      << ", expected " << expected.cells[index]);
    }
    CHECK_MESSAGE(differences == 0, what << ": " << differences << " cells differ");
}

void run_against_reference(const scenario::Satellite& satellite, const scenario::Signal& signal,
                           const std::vector<std::pair<int, int>>& passes)
{
    int words = scenario::words_for(satellite, passes);
    if (!CHECK(scenario::load(satellite, signal, words)))
        return;
    std::vector<uint32_t> data = scenario::word_data(words);
    std::vector<uint8_t> chips = datapath::code(satellite.g2_init);

    // C++ capture against the C interface
    acq::Synthesizer synth = synthesizer(satellite, signal);
    acq::Capture capture;
    bool built = capture.build(
        [&](int64_t first, int64_t count, uint8_t* codes) {
            synth.generate(first, count, codes);
            return true;
        },
        words, int(acq_model_read_reg(acq::reg::kRequantThreshold)));
    CHECK(built && capture.words() == words);
    int mismatches = 0;
    for (int word = 0; built && word < words; ++word)
        mismatches += capture.stored_word(word) != uint64_t(acq_model_capture_word(word));
    CHECK_EQUAL(mismatches, 0);

    int entry = 0;
    for (auto [hypothesis, window] : passes) {
        datapath::PassResult expected =
            datapath::run_pass(data, scenario::pass(satellite, hypothesis, window), chips, satellite.nh_pattern,
                               satellite.nh_index);

        CHECK_EQUAL(acq_model_run_pass(hypothesis, window, entry), 0);
        check_entry(scenario::read_entry(entry), expected, "C interface");
        ++entry;

        std::vector<uint32_t> cells;
        SegmentRecorder recorder;
        acq::PassResult result =
            acq::run_pass(capture, acq::pass_setup(model_satellite(satellite), hypothesis, window), &cells, &recorder);
        CHECK(!result.error);
        CHECK_MESSAGE(result.peak.peak == expected.peak && result.peak.floor == expected.floor &&
                          result.peak.cell == expected.cell && result.peak.bin == expected.bin,
                      "run_pass peak");
        if (CHECK_EQUAL(cells.size(), size_t(256 * 40)))
            check_cells(cells, expected, "run_pass");
        CHECK_MESSAGE(recorder.sums_i == expected.first_segment_i && recorder.sums_q == expected.first_segment_q,
                      "lane segment sums of block 0");
    }
}

}

TEST(pass_against_independent_evaluation)
{
    scenario::Satellite satellite;
    satellite.doppler = 300;
    satellite.pred_delay = 5000;
    satellite.nh_index = 3;
    satellite.blocks = 2;

    scenario::Signal signal;
    signal.doppler_hz = 300 + 500 + 130;
    signal.delay = 5000 + 1234.3;
    signal.nh_index = 3;

    scenario::Truth truth = scenario::locate(satellite, signal.delay, signal.doppler_hz);
    CHECK(truth.hypothesis == 2 && truth.window == 47);
    run_against_reference(satellite, signal, {{truth.hypothesis, truth.window}, {0, 10}, {3, 83}});
}

TEST(pass_drift_following_20_blocks)
{
    // 20 blocks move the outer bins by one lane
    scenario::Satellite satellite;
    satellite.doppler = -1000;
    satellite.pred_delay = 2000;
    satellite.nh_index = 12;
    satellite.blocks = 20;

    scenario::Signal signal;
    signal.cn0_dbhz = 44;
    signal.doppler_hz = -1000 - 1500 + 470;
    signal.delay = 2000 - 3000.5;
    signal.nh_index = 12;
    signal.noise_seed = 8;

    scenario::Truth truth = scenario::locate(satellite, signal.delay, signal.doppler_hz);
    run_against_reference(satellite, signal, {{truth.hypothesis, truth.window}});

    int shifted = 0;
    for (int block = 0; block < 20; ++block)
        for (int bin = 0; bin < 40; ++bin)
            shifted += datapath::drift(block, 20, bin) != 0;
    CHECK(shifted > 0);
}

TEST(pass_ecc_on_replay)
{
    scenario::Satellite satellite;
    satellite.pred_delay = 1000;
    satellite.blocks = 1;
    scenario::Signal signal;
    signal.delay = 1000 + 77;
    int words = scenario::words_for(satellite, {{1, 42}});
    if (!CHECK(scenario::load(satellite, signal, words)))
        return;
    std::vector<uint8_t> chips = datapath::code(satellite.g2_init);
    datapath::Pass parameters = scenario::pass(satellite, 1, 42);
    datapath::PassResult clean = datapath::run_pass(scenario::word_data(words), parameters, chips,
                                                    satellite.nh_pattern, satellite.nh_index);

    // single flips, parity bit included
    const int even_word = int(parameters.first_sample / 7 + 2) & ~1;
    acq_model_flip_bits(even_word, 1LL << 9);
    acq_model_flip_bits(even_word + 2, 1LL << 0);
    acq_model_flip_bits(even_word + 1, 1LL << 35);
    acq_model_flip_bits(0, 1LL << 35);
    uint32_t before_a = acq_model_read_reg(acq::reg::kEccSramA);
    uint32_t before_b = acq_model_read_reg(acq::reg::kEccSramB);
    CHECK_EQUAL(acq_model_run_pass(1, 42, 5), 0);
    check_entry(scenario::read_entry(5), clean, "single flips");
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kEccSramA) - before_a, 3u);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kEccSramB) - before_b, 1u);
    CHECK_EQUAL(acq_model_run_pass(1, 42, 6), 0);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kEccSramA) - before_a, 6u);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kEccSramB) - before_b, 2u);

    // double flip in SRAM B
    const int odd_word = even_word + 3;
    std::vector<uint32_t> data = scenario::word_data(words);
    uint32_t clean_data = data[size_t(odd_word)];
    before_b = acq_model_read_reg(acq::reg::kEccSramB);
    acq_model_flip_bits(odd_word, (1LL << 3) | (1LL << 6));
    data = scenario::word_data(words);
    CHECK_EQUAL(data[size_t(odd_word)] ^ clean_data, 5u);
    datapath::PassResult corrupted =
        datapath::run_pass(data, parameters, chips, satellite.nh_pattern, satellite.nh_index);
    CHECK_EQUAL(acq_model_run_pass(1, 42, 7), 0);
    check_entry(scenario::read_entry(7), corrupted, "double flip");
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kEccSramB) >> 16, (before_b >> 16) + 1);
    CHECK_EQUAL(acq_model_read_reg(acq::reg::kEccSramB) & 0xFFFF, (before_b & 0xFFFF) + 1);
}

TEST(pass_past_capture_end)
{
    scenario::Satellite satellite;
    satellite.pred_delay = 4000;
    satellite.nh_index = 5;
    satellite.blocks = 1;
    scenario::Signal signal;
    signal.delay = 4100;

    // the last block ends inside the last word of the capture
    datapath::Pass parameters = scenario::pass(satellite, 2, 41);
    int64_t end = parameters.first_sample + 204600;
    CHECK(end % 7 != 0);
    int words = int((end + 6) / 7);
    if (!CHECK(scenario::load(satellite, signal, words)))
        return;
    CHECK_EQUAL(acq_model_run_pass(2, 41, 9), 0);
    scenario::Entry entry = scenario::read_entry(9);
    CHECK(entry.valid && !entry.error && entry.peak > 0);

    // one word less leaves the last block short
    acq_model_write_reg(acq::reg::kCaptureWords, uint32_t(end / 7));
    if (!CHECK_EQUAL(acq_model_capture(), 0))
        return;
    CHECK(acq_model_run_pass(2, 41, 10) < 0);
    entry = scenario::read_entry(10);
    CHECK(entry.valid && entry.error && entry.peak == 0 && entry.floor == 0);
}
