#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "acq_code.hpp"
#include "acq_engine.hpp"
#include "acq_model.h"
#include "acq_pass.hpp"
#include "acq_secded.hpp"
#include "acq_stages.hpp"
#include "acq_synth.hpp"

using namespace acq;

namespace {

int failures = 0;
int checks = 0;

void check(bool condition, const std::string& what)
{
    ++checks;
    if (!condition) {
        ++failures;
        if (failures <= 40)
            std::printf("FAIL %s\n", what.c_str());
    }
}

class Recorder : public PassObserver {
public:
    void segment(int, int, const int32_t* sums_i, const int32_t* sums_q) override
    {
        segments.insert(segments.end(), sums_i, sums_i + kLanes);
        segments.insert(segments.end(), sums_q, sums_q + kLanes);
    }

    void block(int, const std::vector<uint32_t>& magnitudes) override
    {
        blocks.insert(blocks.end(), magnitudes.begin(), magnitudes.end());
    }

    std::vector<int32_t> segments;
    std::vector<uint32_t> blocks;
};

WideWord random_wide(std::mt19937_64& random, int bits)
{
    WideWord word{random(), random()};
    for (int position = bits; position < 128; ++position)
        set_wide_bit(word, position, 0);
    return word;
}

void check_secded()
{
    std::mt19937_64 random(11);
    for (int data_bits : {29, 32, 96}) {
        Secded code(data_bits);
        std::string size = std::to_string(code.code_bits()) + "," + std::to_string(data_bits);
        check(code.code_bits() == (data_bits == 96 ? 104 : data_bits + 7), "secded size " + size);
        check(code.data_position(0) == 3 && code.data_position(1) == 5 && code.data_position(2) == 6 &&
                  code.data_position(3) == 7 && code.data_position(4) == 9,
              "secded data positions " + size);

        for (int trial = 0; trial < 2000; ++trial) {
            WideWord data = random_wide(random, data_bits);
            WideWord word = code.encode(data);
            check(word == Secded::encode_reference(data_bits, data), "secded encode table " + size);

            EccResult clean = code.decode(word);
            check(clean.outcome == EccOutcome::clean && clean.data == data, "secded clean " + size);

            for (int position = 0; position < code.code_bits(); ++position) {
                WideWord flipped = word;
                set_wide_bit(flipped, position, wide_bit(flipped, position) ^ 1);
                EccResult fast = code.decode(flipped);
                EccResult slow = Secded::decode_reference(data_bits, flipped);
                check(fast.outcome == EccOutcome::corrected && fast.data == data, "secded single " + size);
                check(slow.outcome == fast.outcome && slow.data == fast.data && slow.syndrome == fast.syndrome,
                      "secded single reference " + size);
            }

            int first = static_cast<int>(random() % code.code_bits());
            int second = static_cast<int>(random() % code.code_bits());
            if (first != second) {
                WideWord flipped = word;
                set_wide_bit(flipped, first, wide_bit(flipped, first) ^ 1);
                set_wide_bit(flipped, second, wide_bit(flipped, second) ^ 1);
                EccResult fast = code.decode(flipped);
                EccResult slow = Secded::decode_reference(data_bits, flipped);
                check(fast.outcome == EccOutcome::uncorrectable, "secded double " + size);
                check(slow.outcome == fast.outcome && slow.data == fast.data, "secded double reference " + size);
            }

            WideWord garbage = random_wide(random, code.code_bits());
            EccResult fast = code.decode(garbage);
            EccResult slow = Secded::decode_reference(data_bits, garbage);
            check(fast.outcome == slow.outcome && fast.data == slow.data && fast.syndrome == slow.syndrome &&
                      fast.parity == slow.parity,
                  "secded random word " + size);
        }
    }
}

void check_code()
{
    Generator g1 = g1_generator();
    for (int clock = 0; clock < kG1Period - 1; ++clock)
        g1.clock();
    check(g1.state() == 0x1FFC, "g1 state 1111111111100 after 8189 clocks");

    for (uint32_t taps : {kG1Taps, kG2Taps}) {
        Generator generator(taps, 1);
        int period = 0;
        do {
            generator.clock();
            ++period;
        } while (generator.state() != 1 && period < 10000);
        check(period == 8191, "generator period 8191 for taps " + std::to_string(taps));
    }

    std::vector<uint8_t> code = b3i_code(0x1FFF);
    Generator g2 = g2_generator(0x1FFF);
    Generator g1_again = g1_generator();
    bool match = true;
    for (int chip = 0; chip < kCodeLength; ++chip) {
        if (chip == kG1Period)
            g1_again.set_state(0x1FFF);
        match = match && code[chip] == (g1_again.output() ^ g2.output());
        g1_again.clock();
        g2.clock();
    }
    check(match, "code chips from generators");

    std::array<uint32_t, kCodeRamWords> words = code_ram_words(code);
    bool ram = true;
    for (int chip = 0; chip < kCodeLength; ++chip)
        ram = ram && ((words[chip >> 5] >> (chip & 31)) & 1) == code[chip];
    check(ram && (words[kCodeRamWords - 1] >> (kCodeLength & 31)) == 0, "code ram words");
    check(code_ram_code().decode64(code_ram_stored_word(words[7])).data[0] == words[7], "code ram secded");
}

void check_stages()
{
    bool no_ties = true;
    for (int index = 0; index < 256; ++index) {
        double c = 256.0 * std::cos(2.0 * M_PI * index / 256.0);
        double s = 256.0 * std::sin(2.0 * M_PI * index / 256.0);
        no_ties = no_ties && std::fabs(std::fabs(c - std::floor(c)) - 0.5) > 1e-6 &&
                  std::fabs(std::fabs(s - std::floor(s)) - 0.5) > 1e-6;
    }
    check(no_ties, "twiddles have no rounding ties");
    check(twiddle_cos(0) == 256 && twiddle_sin(64) == 256 && twiddle_cos(128) == -256, "twiddle end points");

    int largest = 0;
    for (int index = 0; index < 8; ++index)
        for (int i : {-3, -1, 1, 3})
            for (int q : {-3, -1, 1, 3}) {
                Wiped wiped = wipe(i, q, index);
                largest = std::max({largest, std::abs(wiped.in_phase), std::abs(wiped.quadrature)});
            }
    check(largest == 9, "wiped sample range");

    int levels[7] = {7, 7, 7, 7, 7, 7, 7};
    int negative[7] = {-7, -7, -7, -7, -7, -7, -7};
    check(halfband_output(levels) == 224 && halfband_output(negative) == -224, "half-band dc gain");

    for (int k = 0; k < 142; ++k)
        for (int bin = 0; bin < kBins; ++bin)
            check(std::abs(drift(k, 142, bin)) <= 6, "drift within guard lanes");
    check(segment_first_clock(32) == kBlockClocks, "segments fill the block");

    Satellite satellite;
    satellite.pred_delay = 5000;
    satellite.pred_nh_index = 7;
    for (int window : {0, 41, 83}) {
        PassParameters pass = pass_parameters(satellite, 1, window);
        int64_t start = pass.base + kPeriodSamples * pass.p0;
        check(start >= 0 && start - 10 * kPeriodSamples < 0, "p0 is the first qualifying period");
        check(positive_modulo(7 + pass.p0, 10) == 0, "p0 secondary index");
        check(pass.first_sample % 4 == 0 && pass.first_sample >= start && pass.first_sample < start + 4, "S0");
    }

    Gearbox gearbox;
    uint8_t nibbles[7] = {1, 2, 3, 4, 5, 6, 7};
    gearbox.push(pack_word_data(nibbles, true));
    gearbox.push(pack_word_data(nibbles, false));
    std::array<uint8_t, 4> out{};
    bool order = gearbox.pop(out) && out[0] == 1 && out[3] == 4 && gearbox.pop(out) && out[0] == 5 && out[3] == 1 &&
                 gearbox.pop(out) && out[0] == 2 && out[3] == 5 && !gearbox.pop(out);
    check(order, "gearbox regroups seven to four");
}

// band-limited chips summed directly from the step response, against the synthesizer
void check_synthesizer()
{
    for (double band : {20.46, 0.0}) {
        for (double doppler : {0.0, 1730.0}) {
            SignalSettings settings;
            settings.noise_sigma = 0.0;
            settings.amplitude = 1.0;
            settings.band_mhz = band;
            settings.delay = 123.37;
            settings.doppler_hz = doppler;
            settings.carrier_phase = 0.4;
            settings.data_seed = 0;
            settings.nh_index = 3;
            settings.g2_init = 0x0F0F;
            Synthesizer synthesizer(settings);
            std::vector<uint8_t> code = b3i_code(settings.g2_init);

            const int64_t first = 81800;
            const int count = 600;
            std::vector<double> in_phase(count);
            std::vector<double> quadrature(count);
            synthesizer.generate_analog(first, count, in_phase.data(), quadrature.data());

            double chip_length = 2.0 / (0.5 * (1.0 + doppler / kCarrierFrequency));
            double worst = 0.0;
            for (int i = 0; i < count; ++i) {
                double n = static_cast<double>(first + i);
                int64_t centre = static_cast<int64_t>(std::floor((n - 2.0 * settings.delay) / chip_length));
                double baseband = 0.0;
                for (int64_t chip = centre - 8; chip <= centre + 8; ++chip) {
                    int64_t period = floor_divide(chip, kCodeLength);
                    int secondary = static_cast<int>(positive_modulo(settings.nh_index + period, kSecondaryLength));
                    int bit = code[chip - period * kCodeLength] ^ ((settings.nh_pattern >> secondary) & 1);
                    double start = 2.0 * settings.delay + chip * chip_length;
                    baseband += (bit ? -1.0 : 1.0) *
                                (synthesizer.step_response(n - start) - synthesizer.step_response(n - start - chip_length));
                }
                double angle = 2.0 * M_PI * doppler * n / kInputRate + settings.carrier_phase;
                worst = std::max({worst, std::fabs(in_phase[i] - baseband * std::cos(angle)),
                                  std::fabs(quadrature[i] - baseband * std::sin(angle))});
            }
            check(worst < 3e-3, "synthesizer chips, band " + std::to_string(band) + " doppler " +
                                    std::to_string(doppler) + " error " + std::to_string(worst));
        }
    }

    SignalSettings settings;
    settings.signal = false;
    settings.noise_sigma = 1.7;
    Synthesizer synthesizer(settings);
    const int count = 400000;
    std::vector<double> in_phase(count);
    std::vector<double> quadrature(count);
    synthesizer.generate_analog(-1000, count, in_phase.data(), quadrature.data());
    double power = 0.0;
    for (int i = 0; i < count; ++i)
        power += 0.5 * (in_phase[i] * in_phase[i] + quadrature[i] * quadrature[i]);
    double sigma = std::sqrt(power / count);
    check(std::fabs(sigma / 1.7 - 1.0) < 0.01, "synthesizer noise deviation " + std::to_string(sigma));

    const std::vector<double>& taps = synthesizer.taps();
    double tap_power = 0.0;
    for (double tap : taps)
        tap_power += tap * tap;
    for (int lag = 1; lag <= 3; ++lag) {
        double measured = 0.0;
        for (int i = 0; i + lag < count; ++i)
            measured += 0.5 * (in_phase[i] * in_phase[i + lag] + quadrature[i] * quadrature[i + lag]);
        double expected = 0.0;
        for (size_t m = 0; m + lag < taps.size(); ++m)
            expected += taps[m] * taps[m + lag];
        check(std::fabs(measured / power - expected / tap_power) < 0.01,
              "noise correlation at lag " + std::to_string(lag));
    }

    std::vector<uint8_t> whole(5000);
    std::vector<uint8_t> pieces(5000);
    synthesizer.generate(-2500, 5000, whole.data());
    synthesizer.generate(-2500, 1234, pieces.data());
    synthesizer.generate(-2500 + 1234, 5000 - 1234, pieces.data() + 1234);
    check(whole == pieces, "synthesizer output independent of chunking");
}

struct Case {
    Satellite satellite;
    SignalSettings signal;
    std::vector<std::pair<int, int>> passes;
    bool flips;
};

void check_passes(const Case& test, const std::string& name)
{
    Synthesizer synthesizer(test.signal);
    std::vector<PassSetup> setups;
    int64_t needed = 0;
    for (const auto& pass : test.passes) {
        setups.push_back(pass_setup(test.satellite, pass.first, pass.second));
        needed = std::max(needed, pass_end_sample(setups.back().pass));
    }
    int words = static_cast<int>(needed / kSamplesPerWord + 2);

    int threshold = 64;
    Capture capture;
    auto source = [&](int64_t first, int64_t count, uint8_t* codes) {
        synthesizer.generate(first, count, codes);
        return true;
    };
    check(capture.build(source, words, threshold), name + " capture build");

    // capture words against the decimator definition
    std::vector<uint8_t> codes(14 * static_cast<size_t>(words) + 5);
    synthesizer.generate(-3, static_cast<int64_t>(codes.size()), codes.data());
    bool samples_match = true;
    bool encoded = true;
    for (int word = 0; word < words; ++word) {
        uint8_t nibbles[7];
        for (int i = 0; i < 7; ++i)
            nibbles[i] = decimated_sample(&codes[14 * word + 2 * i], threshold);
        uint32_t data = pack_word_data(nibbles, word == 0);
        samples_match = samples_match && capture.replay_data(word) == data;
        WideWord wide{data, 0};
        encoded = encoded && capture.stored_word(word) == Secded::encode_reference(29, wide)[0];
    }
    check(samples_match, name + " capture samples");
    check(encoded, name + " capture encoding");

    if (test.flips) {
        capture.flip(words / 3 * 2, 1ull << 17);
        capture.flip(words / 3 * 2 + 1, 1ull << 0);
        capture.flip(words / 2, (1ull << 5) | (1ull << 30));
        capture.flip(words / 2 + 3, 1ull << 35);
        capture.flip(words / 2 + 4, 1ull << 9);
        capture.flip(words / 2 + 4, 1ull << 9);
    }

    for (const PassSetup& setup : setups) {
        std::string label = name + " h" + std::to_string(setup.pass.hypothesis) + " w" +
                            std::to_string(setup.pass.window);
        Recorder fast_trace;
        Recorder slow_trace;
        std::vector<uint32_t> fast_cells;
        std::vector<uint32_t> slow_cells;
        PassResult fast = run_pass(capture, setup, &fast_cells, &fast_trace);
        PassResult slow = run_pass_reference(capture, setup, &slow_cells, &slow_trace);

        check(!fast.error && !slow.error, label + " runs");
        check(fast_trace.segments == slow_trace.segments, label + " segment sums");
        check(fast_trace.blocks == slow_trace.blocks, label + " block magnitudes");
        check(fast_cells == slow_cells, label + " cells");
        check(fast.peak.peak == slow.peak.peak && fast.peak.cell == slow.peak.cell &&
                  fast.peak.bin == slow.peak.bin && fast.peak.floor == slow.peak.floor,
              label + " peak and floor");
        for (int side = 0; side < 2; ++side)
            check(fast.ecc.corrected[side] == slow.ecc.corrected[side] &&
                      fast.ecc.uncorrectable[side] == slow.ecc.uncorrectable[side],
                  label + " ecc counts");
        if (test.flips)
            check(fast.ecc.corrected[0] + fast.ecc.corrected[1] == 3 &&
                      fast.ecc.uncorrectable[0] + fast.ecc.uncorrectable[1] == 1,
                  label + " ecc outcomes");

        int saturated = 0;
        for (uint32_t value : fast_trace.blocks)
            saturated += value == kMagnitudeLimit;
        std::printf("%-28s peak %10u cell %3d bin %2d floor %14llu saturated %d\n", label.c_str(), fast.peak.peak,
                    fast.peak.cell, fast.peak.bin, static_cast<unsigned long long>(fast.peak.floor), saturated);
    }
}

void check_engine()
{
    double delay = 3456.3;
    int doppler = 1800;
    double true_doppler = 1800 + 1280.0;

    acq_synth_reset();
    check(acq_synth_set("cn0_dbhz", 44.0) == 0, "synth key cn0_dbhz");
    check(acq_synth_set("doppler_hz", true_doppler) == 0, "synth key doppler_hz");
    check(acq_synth_set("delay", delay) == 0, "synth key delay");
    check(acq_synth_set("nh_index", 13) == 0, "synth key nh_index");
    check(acq_synth_set("g2_init", 0x0ACE) == 0, "synth key g2_init");
    check(acq_synth_set("unknown_key", 1.0) == -1, "synth rejects unknown key");

    acq_model_reset();
    check(acq_model_read_reg(reg::kId) == kEngineId, "id register");
    check(acq_model_read_reg(reg::kThreshold) == kThresholdReset, "threshold reset value");
    check(acq_model_read_reg(reg::kCaptureWords) == 0x400000, "capture words reset value");
    check(acq_model_read_reg(0x0007) == 0, "unmapped register reads 0");

    acq_model_write_reg(reg::kG2Init, 0x0ACE);
    acq_model_write_reg(reg::kDoppler, static_cast<uint32_t>(doppler) & 0xFFFF);
    acq_model_write_reg(reg::kNhPattern, kB3iSecondaryCode);
    acq_model_write_reg(reg::kPredDelay, 3000);
    acq_model_write_reg(reg::kPredNhIndex, 13);
    acq_model_write_reg(reg::kBlocksPerPass, 2);
    acq_model_write_reg(reg::kHypothesisMask, 0x8);
    acq_model_write_reg(reg::kWindowFirst, 42);
    acq_model_write_reg(reg::kWindowCount, 2);
    acq_model_write_reg(reg::kRequantThreshold, 64);

    Satellite satellite;
    satellite.pred_delay = 3000;
    satellite.pred_nh_index = 13;
    satellite.blocks = 2;
    int64_t needed = pass_end_sample(pass_parameters(satellite, 3, 43));
    int words = static_cast<int>(needed / kSamplesPerWord + 1);
    acq_model_write_reg(reg::kCaptureWords, static_cast<uint32_t>(words));

    check(acq_model_capture() == -1, "capture refuses missing samples");
    acq_synth_build(-3, 14LL * words + 5);
    check(acq_model_capture() == 0, "capture");
    check(acq_model_read_reg(reg::kCaptureCount) == static_cast<uint32_t>(words), "capture count");
    check((acq_model_read_reg(reg::kStatus) & 1) == 1, "capture valid");

    acq_model_flip_bits(words / 2, 1LL << 20);
    check(acq_model_search() == 0, "search runs");

    uint32_t status = acq_model_read_reg(reg::kResultStatus);
    int32_t reported = static_cast<int32_t>(acq_model_read_reg(reg::kResultDelay));
    int32_t frequency = static_cast<int32_t>(acq_model_read_reg(reg::kResultFrequency));
    uint32_t cell = acq_model_read_reg(reg::kResultCell);
    std::printf("search status %#x delay %.4f frequency %.1f Hz cell %#x pass %u progress %#x ecc %#x %#x\n", status,
                reported / 16.0, frequency / 2.0, cell, acq_model_read_reg(reg::kResultPass),
                acq_model_read_reg(reg::kSearchProgress), acq_model_read_reg(reg::kEccSramA),
                acq_model_read_reg(reg::kEccSramB));
    check((status & 3) == 3 && ((status >> 8) & 0xFF) == 1, "search detects and confirms");
    check(std::fabs(reported / 16.0 - delay) <= 1.0, "reported delay within one sample");
    check(std::fabs(frequency / 2.0 - true_doppler) <= 37.5, "reported frequency within one bin");
    check(((cell >> 16) & 3) == 3 && ((cell >> 18) & 0x7F) == 43, "reported hypothesis and window");
    check(acq_model_read_reg(reg::kSearchProgress) == 3, "passes done");
    uint32_t ecc = acq_model_read_reg(words / 2 % 2 == 0 ? reg::kEccSramA : reg::kEccSramB);
    check(ecc == 3, "one correction per word per pass");

    int entry = acq_model_read_reg(reg::kResultPass);
    check(entry == pass_index(3, 43), "reported pass is the original entry");
    for (int word = 0; word < 3; ++word)
        check(acq_model_read_reg(reg::kResultMap + 4 * entry + word) ==
                  acq_model_read_reg(reg::kResultMap + 4 * kSearchPasses + word),
              "confirmation run repeats the pass");
    check((acq_model_read_reg(reg::kResultMap + 4 * kSearchPasses + 2) >> 31) == 1, "confirmation entry valid");
    check(acq_model_read_reg(reg::kResultMap + 4 * 0 + 2) == 0, "unsearched entry empty");

    acq_model_write_reg(reg::kBlocksPerPass, 200);
    check(acq_model_run_pass(3, 42, 401) == -2, "too short capture gives -2");
    uint32_t error_word = acq_model_read_reg(reg::kResultMap + 4 * 401 + 2);
    check((error_word >> 30) == 3 && acq_model_read_reg(reg::kResultMap + 4 * 401) == 0, "error entry");
}

}

int main()
{
    check_secded();
    check_code();
    check_stages();
    check_synthesizer();

    Case signal_case;
    signal_case.satellite.g2_init = 0x1234;
    signal_case.satellite.doppler = -700;
    signal_case.satellite.nh_pattern = kB3iSecondaryCode;
    signal_case.satellite.pred_delay = 5000;
    signal_case.satellite.pred_nh_index = 7;
    signal_case.satellite.blocks = 2;
    signal_case.signal.cn0_dbhz = 50.0;
    signal_case.signal.g2_init = 0x1234;
    signal_case.signal.doppler_hz = -700 + 320.0;
    signal_case.signal.delay = 5000 - 10254 + 6 + 100.4;
    signal_case.signal.nh_index = 7;
    signal_case.passes = {{2, 0}, {0, 83}, {3, 17}};
    signal_case.flips = true;
    check_passes(signal_case, "signal");

    Case strong_case = signal_case;
    strong_case.signal.cn0_dbhz = 95.0;
    strong_case.signal.noise_sigma = 0.3;
    strong_case.passes = {{2, 0}};
    strong_case.flips = false;
    check_passes(strong_case, "saturating");

    check_engine();

    std::printf("selfcheck: %d checks, %d failures\n", checks, failures);
    return failures == 0 ? 0 : 1;
}
