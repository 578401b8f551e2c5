#include "acq_code.hpp"

#include "acq_secded.hpp"

namespace acq {

void Generator::clock()
{
    uint32_t feedback = __builtin_parity(state_ & taps_);
    state_ = (state_ >> 1) | (feedback << 12);
}

Generator g1_generator() { return Generator(kG1Taps, 0x1FFF); }

Generator g2_generator(uint32_t g2_init) { return Generator(kG2Taps, g2_init); }

std::vector<uint8_t> b3i_code(uint32_t g2_init)
{
    std::vector<uint8_t> code(kCodeLength);
    Generator g1 = g1_generator();
    Generator g2 = g2_generator(g2_init);
    for (int chip = 0; chip < kCodeLength; ++chip) {
        if (chip % kG1Period == 0)
            g1.set_state(0x1FFF);
        code[chip] = static_cast<uint8_t>(g1.output() ^ g2.output());
        g1.clock();
        g2.clock();
    }
    return code;
}

std::array<uint32_t, kCodeRamWords> code_ram_words(const std::vector<uint8_t>& code)
{
    std::array<uint32_t, kCodeRamWords> words{};
    for (int chip = 0; chip < kCodeLength; ++chip)
        if (code[chip])
            words[chip >> 5] |= 1u << (chip & 31);
    return words;
}

uint64_t code_ram_stored_word(uint32_t word) { return code_ram_code().encode64(word); }

}
