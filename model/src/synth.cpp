#include "acq_synth.hpp"

#include <algorithm>
#include <cmath>

#include "acq_code.hpp"
#include "acq_stages.hpp"

namespace acq {

namespace {

constexpr int kStepResolution = 512;
constexpr int kHalfSpan = 16;
constexpr int64_t kChunk = 65536;
constexpr int kRotationRun = 1024;

typedef double Vector2 __attribute__((vector_size(16)));

uint64_t mix(uint64_t value)
{
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

double sinc(double x)
{
    if (std::fabs(x) < 1e-12)
        return 1.0;
    return std::sin(M_PI * x) / (M_PI * x);
}

// windowed-sinc impulse response of the band limit, offset in input samples
double impulse(double offset, double width)
{
    double x = offset / kHalfSpan;
    if (std::fabs(x) >= 1.0)
        return 0.0;
    double window = 0.42 + 0.5 * std::cos(M_PI * x) + 0.08 * std::cos(2.0 * M_PI * x);
    return width * sinc(width * offset) * window;
}

// counter-based stream, so any sample can be generated alone and chunks agree
class SampleRandom {
public:
    SampleRandom(uint64_t seed, int64_t n) : state_(mix(seed + 0xD1B54A32D192ED03ull * static_cast<uint64_t>(n))) {}

    uint64_t next()
    {
        state_ += 0x9E3779B97F4A7C15ull;
        return mix(state_);
    }

    double uniform() { return (static_cast<double>(next() >> 11) + 0.5) * (1.0 / 9007199254740992.0); }

private:
    uint64_t state_;
};

// ziggurat of 128 layers for the standard normal
class Ziggurat {
public:
    Ziggurat()
    {
        const double scale = 2147483648.0;
        double edge = 3.442619855899;
        double area = 9.91256303526217e-3;
        double previous = edge;
        double q = area / std::exp(-0.5 * edge * edge);
        limit_[0] = static_cast<uint32_t>((edge / q) * scale);
        limit_[1] = 0;
        width_[0] = q / scale;
        width_[127] = edge / scale;
        height_[0] = 1.0;
        height_[127] = std::exp(-0.5 * edge * edge);
        for (int i = 126; i >= 1; --i) {
            edge = std::sqrt(-2.0 * std::log(area / edge + std::exp(-0.5 * edge * edge)));
            limit_[i + 1] = static_cast<uint32_t>((edge / previous) * scale);
            previous = edge;
            height_[i] = std::exp(-0.5 * edge * edge);
            width_[i] = edge / scale;
        }
    }

    double sample(int32_t bits, SampleRandom& random) const
    {
        int layer = bits & 127;
        uint32_t size = bits < 0 ? static_cast<uint32_t>(-static_cast<int64_t>(bits)) : static_cast<uint32_t>(bits);
        if (size < limit_[layer])
            return bits * width_[layer];
        return outside(bits, random);
    }

private:
    __attribute__((noinline)) double outside(int32_t bits, SampleRandom& random) const
    {
        for (;;) {
            int layer = bits & 127;
            uint32_t size = bits < 0 ? static_cast<uint32_t>(-static_cast<int64_t>(bits)) : static_cast<uint32_t>(bits);
            if (size < limit_[layer])
                return bits * width_[layer];

            double x = bits * width_[layer];
            if (layer == 0) {
                const double tail = 3.442620;
                double y;
                do {
                    x = -std::log(random.uniform()) / tail;
                    y = -std::log(random.uniform());
                } while (y + y < x * x);
                return bits > 0 ? tail + x : -tail - x;
            }
            if (height_[layer] + random.uniform() * (height_[layer - 1] - height_[layer]) < std::exp(-0.5 * x * x))
                return x;
            bits = static_cast<int32_t>(static_cast<uint32_t>(random.next()));
        }
    }

    uint32_t limit_[128];
    double width_[128];
    double height_[128];
};

const Ziggurat& ziggurat()
{
    static const Ziggurat table;
    return table;
}

std::vector<Vector2>& scratch_white()
{
    thread_local std::vector<Vector2> buffer;
    return buffer;
}

std::vector<double>& scratch_baseband()
{
    thread_local std::vector<double> buffer;
    return buffer;
}

}

Synthesizer::Synthesizer() { prepare(); }

Synthesizer::Synthesizer(const SignalSettings& settings) : settings_(settings) { prepare(); }

bool Synthesizer::set(const std::string& key, double value)
{
    if (key == "signal")
        settings_.signal = value != 0.0;
    else if (key == "cn0_dbhz")
        settings_.cn0_dbhz = value;
    else if (key == "amplitude")
        settings_.amplitude = value;
    else if (key == "doppler_hz")
        settings_.doppler_hz = value;
    else if (key == "delay")
        settings_.delay = value;
    else if (key == "nh_index")
        settings_.nh_index = static_cast<int>(positive_modulo(static_cast<int64_t>(value), kSecondaryLength));
    else if (key == "g2_init")
        settings_.g2_init = static_cast<uint32_t>(value) & 0x1FFF;
    else if (key == "data_seed")
        settings_.data_seed = static_cast<uint64_t>(value);
    else if (key == "carrier_phase")
        settings_.carrier_phase = value;
    else if (key == "noise_seed")
        settings_.noise_seed = static_cast<uint64_t>(value);
    else if (key == "noise_sigma")
        settings_.noise_sigma = value;
    else if (key == "band_mhz")
        settings_.band_mhz = value;
    else if (key == "nh_pattern")
        settings_.nh_pattern = static_cast<uint32_t>(value) & 0xFFFFF;
    else
        return false;
    prepare();
    return true;
}

void Synthesizer::prepare()
{
    code_ = b3i_code(settings_.g2_init);
    taps_.clear();
    step_table_.clear();
    correction_rows_.clear();

    if (settings_.band_mhz <= 0.0) {
        half_span_ = 0;
        taps_.push_back(1.0);
        return;
    }

    half_span_ = kHalfSpan;
    double width = settings_.band_mhz * 1e6 / kInputRate;

    double sum = 0.0;
    for (int m = -(kHalfSpan - 1); m <= kHalfSpan - 1; ++m) {
        taps_.push_back(impulse(m, width));
        sum += taps_.back();
    }
    for (double& tap : taps_)
        tap /= sum;

    int entries = 2 * kHalfSpan * kStepResolution + 1;
    step_table_.assign(entries, 0.0);
    double step = 1.0 / kStepResolution;
    for (int i = 1; i < entries; ++i) {
        double offset = -kHalfSpan + (i - 1) * step;
        double area = (impulse(offset, width) + 4.0 * impulse(offset + 0.5 * step, width) +
                       impulse(offset + step, width)) * step / 6.0;
        step_table_[i] = step_table_[i - 1] + area;
    }
    double total = step_table_.back();
    for (double& value : step_table_)
        value /= total;

    // band-limited edge minus the sampled rectangular edge, by edge phase within a sample
    correction_rows_.assign(kStepResolution * 2 * kHalfSpan, 0.0);
    for (int phase = 0; phase < kStepResolution; ++phase) {
        double fraction = (phase + 0.5) / kStepResolution;
        for (int k = 0; k < 2 * kHalfSpan; ++k) {
            double offset = k + 1 - kHalfSpan - fraction;
            correction_rows_[phase * 2 * kHalfSpan + k] = step_response(offset) - (offset >= 0.0 ? 1.0 : 0.0);
        }
    }
}

double Synthesizer::noise_gain() const
{
    double power = 0.0;
    for (double tap : taps_)
        power += tap * tap;
    return std::sqrt(power);
}

double Synthesizer::white_sigma() const { return settings_.noise_sigma / noise_gain(); }

double Synthesizer::amplitude() const
{
    if (!settings_.signal)
        return 0.0;
    if (settings_.amplitude > 0.0)
        return settings_.amplitude;
    double sigma = white_sigma();
    double noise_density = 2.0 * sigma * sigma / kInputRate;
    return std::sqrt(std::pow(10.0, settings_.cn0_dbhz / 10.0) * noise_density);
}

double Synthesizer::step_response(double offset) const
{
    if (half_span_ == 0)
        return offset >= 0.0 ? 1.0 : 0.0;
    if (offset <= -half_span_)
        return 0.0;
    if (offset >= half_span_)
        return 1.0;
    double position = (offset + half_span_) * kStepResolution;
    int index = static_cast<int>(position);
    double fraction = position - index;
    return step_table_[index] + fraction * (step_table_[index + 1] - step_table_[index]);
}

void Synthesizer::add_signal(int64_t first, int64_t count, double* in_phase, double* quadrature) const
{
    double amplitude_value = amplitude();
    if (amplitude_value == 0.0)
        return;

    double chips_per_sample = 0.5 * (1.0 + settings_.doppler_hz / kCarrierFrequency);
    double chip_length = 2.0 / chips_per_sample;
    double origin = 2.0 * settings_.delay;
    int span = half_span_;

    int64_t chip = static_cast<int64_t>(std::floor((first - span - origin) / chip_length)) - 1;
    int64_t period = floor_divide(chip, kCodeLength);
    int index = static_cast<int>(chip - period * kCodeLength);
    int64_t secondary_count = settings_.nh_index + period;

    int secondary_bit = 0;
    auto new_period = [&]() {
        int secondary = static_cast<int>(positive_modulo(secondary_count, kSecondaryLength));
        secondary_bit = (settings_.nh_pattern >> secondary) & 1;
        if (settings_.data_seed != 0) {
            uint64_t bit_index = static_cast<uint64_t>(floor_divide(secondary_count, kSecondaryLength));
            secondary_bit ^= static_cast<int>(mix(settings_.data_seed * 0x9E3779B97F4A7C15ull + bit_index) & 1);
        }
    };
    auto chip_sign = [&]() { return (code_[index] ^ secondary_bit) ? -1.0 : 1.0; };
    new_period();

    // rectangular chips sampled, then the band-limit correction around every sign change
    std::vector<double>& baseband = scratch_baseband();
    baseband.assign(count, 0.0);
    double level = chip_sign();
    int64_t end = first + count;
    while (true) {
        double edge = origin + static_cast<double>(chip + 1) * chip_length;
        int64_t chip_first = static_cast<int64_t>(std::ceil(origin + static_cast<double>(chip) * chip_length));
        int64_t chip_end = static_cast<int64_t>(std::ceil(edge));
        for (int64_t n = std::max(chip_first, first); n < std::min(chip_end, end); ++n)
            baseband[n - first] += level;
        if (edge - span >= end)
            break;

        ++chip;
        if (++index == kCodeLength) {
            index = 0;
            ++secondary_count;
            new_period();
        }
        double next = chip_sign();
        if (next != level && span > 0) {
            double step = next - level;
            double whole = std::floor(edge);
            int phase = static_cast<int>((edge - whole) * kStepResolution);
            int64_t lowest = static_cast<int64_t>(whole) - kHalfSpan + 1;
            const double* row = &correction_rows_[phase * 2 * kHalfSpan];
            if (lowest >= first && lowest + 2 * kHalfSpan <= end) {
                double* target = &baseband[lowest - first];
                for (int k = 0; k < 2 * kHalfSpan; ++k)
                    target[k] += step * row[k];
            } else {
                for (int k = 0; k < 2 * kHalfSpan; ++k)
                    if (lowest + k >= first && lowest + k < end)
                        baseband[lowest + k - first] += step * row[k];
            }
        }
        level = next;
    }

    double cycles_per_sample = settings_.doppler_hz / kInputRate;
    double step_c = std::cos(2.0 * M_PI * cycles_per_sample);
    double step_s = std::sin(2.0 * M_PI * cycles_per_sample);
    for (int64_t run = 0; run < count; run += kRotationRun) {
        double cycles = std::fmod(cycles_per_sample * static_cast<double>(first + run), 1.0);
        double angle = 2.0 * M_PI * cycles + settings_.carrier_phase;
        double rotor_c = std::cos(angle);
        double rotor_s = std::sin(angle);
        int64_t stop = std::min<int64_t>(count, run + kRotationRun);
        for (int64_t i = run; i < stop; ++i) {
            double value = amplitude_value * baseband[i];
            in_phase[i] += value * rotor_c;
            quadrature[i] += value * rotor_s;
            double next_c = rotor_c * step_c - rotor_s * step_s;
            rotor_s = rotor_s * step_c + rotor_c * step_s;
            rotor_c = next_c;
        }
    }
}

void Synthesizer::add_noise(int64_t first, int64_t count, double* in_phase, double* quadrature) const
{
    double sigma = white_sigma();
    if (sigma <= 0.0)
        return;

    int reach = static_cast<int>(taps_.size() / 2);
    std::vector<Vector2>& white = scratch_white();
    white.resize(count + 2 * reach);
    uint64_t seed = mix(settings_.noise_seed ^ 0x6A09E667F3BCC909ull);
    const Ziggurat& normal = ziggurat();
    for (int64_t i = 0; i < count + 2 * reach; ++i) {
        SampleRandom random(seed, first - reach + i);
        uint64_t bits = random.next();
        double value_i = normal.sample(static_cast<int32_t>(static_cast<uint32_t>(bits)), random);
        double value_q = normal.sample(static_cast<int32_t>(static_cast<uint32_t>(bits >> 32)), random);
        white[i] = Vector2{value_i, value_q};
    }

    // both components are filtered together as (I, Q) pairs, folding the symmetric taps
    std::vector<int> offsets;
    std::vector<Vector2> weights;
    for (int offset = 1; offset <= reach; ++offset) {
        double tap = taps_[reach + offset];
        if (std::fabs(tap) < 1e-15)
            continue;
        offsets.push_back(offset);
        weights.push_back(Vector2{sigma * tap, sigma * tap});
    }
    Vector2 centre = {sigma * taps_[reach], sigma * taps_[reach]};
    size_t folded = offsets.size();
    const int run = 512;
    Vector2 sum[run];
    for (int64_t start = 0; start < count; start += run) {
        int length = static_cast<int>(std::min<int64_t>(run, count - start));
        const Vector2* middle = white.data() + reach + start;
        for (int i = 0; i < length; ++i)
            sum[i] = centre * middle[i];
        for (size_t k = 0; k < folded; ++k) {
            const Vector2* later = middle + offsets[k];
            const Vector2* earlier = middle - offsets[k];
            Vector2 weight = weights[k];
            for (int i = 0; i < length; ++i)
                sum[i] += weight * (later[i] + earlier[i]);
        }
        for (int i = 0; i < length; ++i) {
            in_phase[start + i] += sum[i][0];
            quadrature[start + i] += sum[i][1];
        }
    }
}

void Synthesizer::generate_analog(int64_t first, int64_t count, double* in_phase, double* quadrature) const
{
    std::fill(in_phase, in_phase + count, 0.0);
    std::fill(quadrature, quadrature + count, 0.0);
    add_signal(first, count, in_phase, quadrature);
    add_noise(first, count, in_phase, quadrature);
}

void Synthesizer::generate(int64_t first, int64_t count, uint8_t* codes) const
{
    std::vector<double> in_phase(std::min(count, kChunk));
    std::vector<double> quadrature(std::min(count, kChunk));
    for (int64_t done = 0; done < count; done += kChunk) {
        int64_t length = std::min(kChunk, count - done);
        generate_analog(first + done, length, in_phase.data(), quadrature.data());
        for (int64_t i = 0; i < length; ++i) {
            // truncating a positive value floors it
            int code_i = static_cast<int>(std::clamp(in_phase[i], -4.0, 3.5) + 8.0) - 4;
            int code_q = static_cast<int>(std::clamp(quadrature[i], -4.0, 3.5) + 8.0) - 4;
            codes[done + i] = static_cast<uint8_t>((code_i << 3) | code_q);
        }
    }
}

}
