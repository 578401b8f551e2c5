#include "acq_secded.hpp"

#include <stdexcept>

namespace acq {

namespace {

int check_count(int data_bits)
{
    int check = 1;
    while ((1 << check) < data_bits + check + 1)
        ++check;
    return check;
}

bool power_of_two(int value) { return value > 0 && (value & (value - 1)) == 0; }

std::vector<int> data_positions(int data_bits, int check)
{
    std::vector<int> positions;
    for (int position = 1; position <= data_bits + check; ++position)
        if (!power_of_two(position))
            positions.push_back(position);
    return positions;
}

}

WideWord Secded::encode_reference(int data_bits, const WideWord& data)
{
    int check = check_count(data_bits);
    int last = data_bits + check;
    std::vector<int> positions = data_positions(data_bits, check);
    std::vector<int> code(last + 1, 0);

    for (int i = 0; i < data_bits; ++i)
        code[positions[i]] = wide_bit(data, i);

    for (int i = 0; i < check; ++i) {
        int parity = 0;
        for (int position = 1; position <= last; ++position)
            if (!power_of_two(position) && ((position >> i) & 1))
                parity ^= code[position];
        code[1 << i] = parity;
    }

    int overall = 0;
    for (int position = 1; position <= last; ++position)
        overall ^= code[position];
    code[0] = overall;

    WideWord word{};
    for (int position = 0; position <= last; ++position)
        set_wide_bit(word, position, code[position]);
    return word;
}

EccResult Secded::decode_reference(int data_bits, const WideWord& word)
{
    int check = check_count(data_bits);
    int last = data_bits + check;
    std::vector<int> positions = data_positions(data_bits, check);

    EccResult result;
    for (int position = 0; position <= last; ++position) {
        int bit = wide_bit(word, position);
        result.parity ^= bit;
        if (bit && position > 0)
            result.syndrome ^= position;
    }

    WideWord corrected = word;
    if (result.parity == 0 && result.syndrome == 0) {
        result.outcome = EccOutcome::clean;
    } else if (result.parity == 1 && result.syndrome <= last) {
        result.outcome = EccOutcome::corrected;
        set_wide_bit(corrected, result.syndrome, wide_bit(corrected, result.syndrome) ^ 1);
    } else {
        result.outcome = EccOutcome::uncorrectable;
    }

    for (int i = 0; i < data_bits; ++i)
        set_wide_bit(result.data, i, wide_bit(corrected, positions[i]));
    return result;
}

Secded::Secded(int data_bits)
    : data_bits_(data_bits), check_bits_(check_count(data_bits)), code_bits_(data_bits + check_bits_ + 1),
      positions_(data_positions(data_bits, check_bits_))
{
    if (code_bits_ > 128)
        throw std::invalid_argument("secded word wider than 128 bits");

    int data_chunks = (data_bits_ + 7) / 8;
    encode_table_.resize(data_chunks);
    for (int chunk = 0; chunk < data_chunks; ++chunk) {
        for (int value = 0; value < 256; ++value) {
            WideWord data{};
            for (int bit = 0; bit < 8; ++bit)
                if (8 * chunk + bit < data_bits_ && ((value >> bit) & 1))
                    set_wide_bit(data, 8 * chunk + bit, 1);
            encode_table_[chunk][value] = encode_reference(data_bits_, data);
        }
    }

    int code_chunks = (code_bits_ + 7) / 8;
    syndrome_table_.resize(code_chunks);
    extract_table_.resize(code_chunks);
    for (int chunk = 0; chunk < code_chunks; ++chunk) {
        for (int value = 0; value < 256; ++value) {
            uint32_t syndrome = 0;
            WideWord extracted{};
            for (int bit = 0; bit < 8; ++bit) {
                int position = 8 * chunk + bit;
                if (position >= code_bits_ || !((value >> bit) & 1))
                    continue;
                syndrome ^= (position > 0 ? position : 0) | (1u << 16);
                for (int i = 0; i < data_bits_; ++i)
                    if (positions_[i] == position)
                        set_wide_bit(extracted, i, 1);
            }
            syndrome_table_[chunk][value] = syndrome;
            extract_table_[chunk][value] = extracted;
        }
    }
}

WideWord Secded::encode(const WideWord& data) const
{
    WideWord word{};
    for (size_t chunk = 0; chunk < encode_table_.size(); ++chunk) {
        int value = static_cast<int>((data[chunk >> 3] >> (8 * (chunk & 7))) & 255);
        word[0] ^= encode_table_[chunk][value][0];
        word[1] ^= encode_table_[chunk][value][1];
    }
    return word;
}

EccResult Secded::decode(const WideWord& word) const
{
    uint32_t combined = 0;
    WideWord data{};
    for (size_t chunk = 0; chunk < syndrome_table_.size(); ++chunk) {
        int value = static_cast<int>((word[chunk >> 3] >> (8 * (chunk & 7))) & 255);
        combined ^= syndrome_table_[chunk][value];
        data[0] ^= extract_table_[chunk][value][0];
        data[1] ^= extract_table_[chunk][value][1];
    }

    EccResult result;
    result.syndrome = static_cast<int>(combined & 0xFFFF);
    result.parity = static_cast<int>((combined >> 16) & 1);
    result.data = data;
    int last = data_bits_ + check_bits_;
    if (result.parity == 0 && result.syndrome == 0) {
        result.outcome = EccOutcome::clean;
    } else if (result.parity == 1 && result.syndrome <= last) {
        result.outcome = EccOutcome::corrected;
        for (int i = 0; i < data_bits_; ++i)
            if (positions_[i] == result.syndrome)
                set_wide_bit(result.data, i, wide_bit(result.data, i) ^ 1);
    } else {
        result.outcome = EccOutcome::uncorrectable;
    }
    return result;
}

uint64_t Secded::encode64(uint64_t data) const
{
    WideWord wide{data, 0};
    return encode(wide)[0];
}

EccResult Secded::decode64(uint64_t word) const
{
    WideWord wide{word, 0};
    return decode(wide);
}

const Secded& capture_code()
{
    static const Secded code(29);
    return code;
}

const Secded& code_ram_code()
{
    static const Secded code(32);
    return code;
}

const Secded& result_map_code()
{
    static const Secded code(96);
    return code;
}

}
