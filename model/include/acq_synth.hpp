#ifndef ACQ_SYNTH_HPP
#define ACQ_SYNTH_HPP

#include <cstdint>
#include <string>
#include <vector>

namespace acq {

struct SignalSettings {
    bool signal = true;
    double cn0_dbhz = 45.0;
    double amplitude = 0.0;
    double doppler_hz = 0.0;
    double delay = 0.0;
    int nh_index = 0;
    uint32_t g2_init = 0x1FFF;
    uint64_t data_seed = 1;
    double carrier_phase = 0.0;
    uint64_t noise_seed = 1;
    double noise_sigma = 1.7;
    double band_mhz = 20.46;
    uint32_t nh_pattern = 0x72B20;
};

class Synthesizer {
public:
    Synthesizer();
    explicit Synthesizer(const SignalSettings& settings);

    bool set(const std::string& key, double value);
    const SignalSettings& settings() const { return settings_; }

    // signal amplitude and white noise deviation before the band limit, in quantizer steps
    double amplitude() const;
    double white_sigma() const;
    double noise_gain() const;

    double step_response(double offset) const;
    const std::vector<double>& taps() const { return taps_; }

    void generate(int64_t first, int64_t count, uint8_t* codes) const;
    void generate_analog(int64_t first, int64_t count, double* in_phase, double* quadrature) const;

private:
    void prepare();
    void add_signal(int64_t first, int64_t count, double* in_phase, double* quadrature) const;
    void add_noise(int64_t first, int64_t count, double* in_phase, double* quadrature) const;

    SignalSettings settings_;
    std::vector<uint8_t> code_;
    std::vector<double> taps_;
    std::vector<double> step_table_;
    std::vector<double> correction_rows_;
    int half_span_ = 0;
};

}

#endif
