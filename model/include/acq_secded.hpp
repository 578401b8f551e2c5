#ifndef ACQ_SECDED_HPP
#define ACQ_SECDED_HPP

#include <array>
#include <cstdint>
#include <vector>

namespace acq {

// bit p of a word is bit p % 64 of element p / 64
using WideWord = std::array<uint64_t, 2>;

inline int wide_bit(const WideWord& word, int position) { return (word[position >> 6] >> (position & 63)) & 1; }

inline void set_wide_bit(WideWord& word, int position, int value)
{
    uint64_t mask = uint64_t(1) << (position & 63);
    if (value)
        word[position >> 6] |= mask;
    else
        word[position >> 6] &= ~mask;
}

enum class EccOutcome { clean, corrected, uncorrectable };

struct EccResult {
    WideWord data{};
    EccOutcome outcome = EccOutcome::clean;
    int syndrome = 0;
    int parity = 0;
};

class Secded {
public:
    explicit Secded(int data_bits);

    int data_bits() const { return data_bits_; }
    int check_bits() const { return check_bits_; }
    int code_bits() const { return code_bits_; }
    int data_position(int index) const { return positions_[index]; }

    WideWord encode(const WideWord& data) const;
    EccResult decode(const WideWord& word) const;

    uint64_t encode64(uint64_t data) const;
    EccResult decode64(uint64_t word) const;

    static WideWord encode_reference(int data_bits, const WideWord& data);
    static EccResult decode_reference(int data_bits, const WideWord& word);

private:
    int data_bits_;
    int check_bits_;
    int code_bits_;
    std::vector<int> positions_;
    std::vector<std::array<WideWord, 256>> encode_table_;
    std::vector<std::array<uint32_t, 256>> syndrome_table_;
    std::vector<std::array<WideWord, 256>> extract_table_;
};

const Secded& capture_code();
const Secded& code_ram_code();
const Secded& result_map_code();

}

#endif
