#ifndef ACQ_CODE_HPP
#define ACQ_CODE_HPP

#include <array>
#include <cstdint>
#include <vector>

#include "acq_stages.hpp"

namespace acq {

// 13-stage generator, register bit 12 is stage 1 and bit 0 is stage 13
class Generator {
public:
    Generator(uint32_t taps, uint32_t state) : taps_(taps), state_(state & 0x1FFF) {}

    int output() const { return state_ & 1; }
    uint32_t state() const { return state_; }
    void set_state(uint32_t state) { state_ = state & 0x1FFF; }
    void clock();

private:
    uint32_t taps_;
    uint32_t state_;
};

// feedback stages as register bits (stage i is bit 13 - i)
constexpr uint32_t kG1Taps = (1u << 12) | (1u << 10) | (1u << 9) | (1u << 0);
constexpr uint32_t kG2Taps = (1u << 12) | (1u << 8) | (1u << 7) | (1u << 6) | (1u << 4) | (1u << 3) | (1u << 1) |
                             (1u << 0);
constexpr int kG1Period = 8190;

Generator g1_generator();
Generator g2_generator(uint32_t g2_init);
std::vector<uint8_t> b3i_code(uint32_t g2_init);

std::array<uint32_t, kCodeRamWords> code_ram_words(const std::vector<uint8_t>& code);
uint64_t code_ram_stored_word(uint32_t word);

}

#endif
