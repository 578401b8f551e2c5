#include <random>

#include "acq_secded.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

struct Size {
    int data;
    int check;
    int code;
    const acq::Secded& model;
};

std::vector<Size> sizes()
{
    return {{29, 6, 36, acq::capture_code()}, {32, 6, 39, acq::code_ram_code()}, {96, 7, 104, acq::result_map_code()}};
}

acq::WideWord to_wide(const std::vector<uint8_t>& bits)
{
    acq::WideWord word{};
    for (size_t i = 0; i < bits.size(); ++i)
        acq::set_wide_bit(word, int(i), bits[i]);
    return word;
}

std::vector<uint8_t> from_wide(const acq::WideWord& word, int count)
{
    std::vector<uint8_t> bits(count);
    for (int i = 0; i < count; ++i)
        bits[i] = uint8_t(acq::wide_bit(word, i));
    return bits;
}

uint64_t to_u64(const std::vector<uint8_t>& bits)
{
    uint64_t value = 0;
    for (size_t i = 0; i < bits.size(); ++i)
        value |= uint64_t(bits[i]) << i;
    return value;
}

std::vector<uint8_t> random_bits(std::mt19937_64& random, int count)
{
    std::vector<uint8_t> bits(count);
    for (auto& bit : bits)
        bit = uint8_t(random() & 1);
    return bits;
}

const char* outcome_name(acq::EccOutcome outcome)
{
    switch (outcome) {
    case acq::EccOutcome::clean:
        return "clean";
    case acq::EccOutcome::corrected:
        return "corrected";
    default:
        return "uncorrectable";
    }
}

// decode through every model path and compare with the expected outcome and data
void check_decode(const Size& size, const std::vector<uint8_t>& word, acq::EccOutcome outcome,
                  const std::vector<uint8_t>& data, int syndrome, int parity, const char* what)
{
    acq::EccResult result = size.model.decode(to_wide(word));
    CHECK_MESSAGE(result.outcome == outcome,
                  "(" << size.code << "," << size.data << ") " << what << ": " << outcome_name(result.outcome));
    CHECK_MESSAGE(from_wide(result.data, size.data) == data, "(" << size.code << "," << size.data << ") " << what);
    CHECK_MESSAGE(result.syndrome == syndrome && result.parity == parity,
                  "(" << size.code << "," << size.data << ") " << what << ": syndrome " << result.syndrome
                      << " parity " << result.parity << ", expected " << syndrome << " " << parity);

    acq::EccResult slow = acq::Secded::decode_reference(size.data, to_wide(word));
    CHECK_MESSAGE(slow.outcome == outcome && from_wide(slow.data, size.data) == data,
                  "(" << size.code << "," << size.data << ") reference path " << what);

    if (size.code <= 64) {
        acq::EccResult narrow = size.model.decode64(to_u64(word));
        CHECK_MESSAGE(narrow.outcome == outcome && from_wide(narrow.data, size.data) == data,
                      "(" << size.code << "," << size.data << ") decode64 " << what);
    }
}

}

TEST(secded_sizes_and_positions)
{
    for (const Size& size : sizes()) {
        datapath::Secded expected(size.data);
        CHECK_EQUAL(expected.check_bits, size.check);
        CHECK_EQUAL(expected.code_bits, size.code);
        CHECK_EQUAL(size.model.data_bits(), size.data);
        CHECK_EQUAL(size.model.check_bits(), size.check);
        CHECK_EQUAL(size.model.code_bits(), size.code);
        for (int i = 0; i < size.data; ++i)
            CHECK_MESSAGE(size.model.data_position(i) == expected.positions[i], "data bit " << i);
    }

    const int first_positions[] = {3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17};
    for (int i = 0; i < 12; ++i)
        CHECK_EQUAL(acq::capture_code().data_position(i), first_positions[i]);
    CHECK_EQUAL(acq::capture_code().data_position(28), 35);
    CHECK_EQUAL(acq::code_ram_code().data_position(31), 38);
    CHECK_EQUAL(acq::result_map_code().data_position(95), 103);
}

TEST(secded_encode)
{
    std::mt19937_64 random(21);
    for (const Size& size : sizes()) {
        datapath::Secded expected(size.data);
        std::vector<std::vector<uint8_t>> words;
        words.push_back(std::vector<uint8_t>(size.data, 0));
        words.push_back(std::vector<uint8_t>(size.data, 1));
        for (int i = 0; i < size.data; ++i) {
            std::vector<uint8_t> single(size.data, 0);
            single[i] = 1;
            words.push_back(single);
        }
        for (int i = 0; i < 300; ++i)
            words.push_back(random_bits(random, size.data));

        for (const auto& data : words) {
            std::vector<uint8_t> code = expected.encode(data);
            CHECK_MESSAGE(from_wide(size.model.encode(to_wide(data)), size.code) == code,
                          "(" << size.code << "," << size.data << ")");
            CHECK_MESSAGE(from_wide(acq::Secded::encode_reference(size.data, to_wide(data)), size.code) == code,
                          "(" << size.code << "," << size.data << ") reference path");
            if (size.code <= 64)
                CHECK_MESSAGE(size.model.encode64(to_u64(data)) == to_u64(code),
                              "(" << size.code << "," << size.data << ") encode64");

            acq::WideWord wide = size.model.encode(to_wide(data));
            CHECK_MESSAGE(acq::wide_bit(wide, size.code) == 0 && (size.code > 64 || wide[1] == 0),
                          "bits above the code word");
            check_decode(size, code, acq::EccOutcome::clean, data, 0, 0, "clean word");
        }
    }
}

TEST(secded_single_flips)
{
    std::mt19937_64 random(22);
    for (const Size& size : sizes()) {
        datapath::Secded expected(size.data);
        for (int trial = 0; trial < 60; ++trial) {
            std::vector<uint8_t> data = random_bits(random, size.data);
            std::vector<uint8_t> code = expected.encode(data);
            for (int position = 0; position < size.code; ++position) {
                std::vector<uint8_t> word = code;
                word[position] ^= 1;
                check_decode(size, word, acq::EccOutcome::corrected, data, position, 1,
                             position == 0 ? "parity bit flipped" : "single flip");
            }
        }
    }
}

TEST(secded_double_flips)
{
    std::mt19937_64 random(23);
    for (const Size& size : sizes()) {
        datapath::Secded expected(size.data);

        // every pair on a few words
        int exhaustive_words = size.code > 64 ? 2 : 6;
        for (int trial = 0; trial < exhaustive_words; ++trial) {
            std::vector<uint8_t> code = expected.encode(random_bits(random, size.data));
            for (int first = 0; first < size.code; ++first) {
                for (int second = first + 1; second < size.code; ++second) {
                    std::vector<uint8_t> word = code;
                    word[first] ^= 1;
                    word[second] ^= 1;
                    check_decode(size, word, acq::EccOutcome::uncorrectable, expected.data_as_read(word),
                                 first ^ second, 0, "double flip");
                }
            }
        }

        // random pairs on random words
        for (int trial = 0; trial < 2000; ++trial) {
            std::vector<uint8_t> word = expected.encode(random_bits(random, size.data));
            int first = int(random() % size.code);
            int second = int(random() % (size.code - 1));
            if (second >= first)
                ++second;
            word[first] ^= 1;
            word[second] ^= 1;
            check_decode(size, word, acq::EccOutcome::uncorrectable, expected.data_as_read(word), first ^ second, 0,
                         "random double flip");
        }
    }
}

TEST(secded_syndrome_out_of_range)
{
    // odd parity with a syndrome beyond the last position is uncorrectable
    std::mt19937_64 random(24);
    const int flips[3][3] = {{32, 4, 0}, {32, 8, 0}, {64, 32, 8}};
    const auto all = sizes();
    for (size_t index = 0; index < all.size(); ++index) {
        const Size& size = all[index];
        datapath::Secded expected(size.data);
        int syndrome = flips[index][0] ^ flips[index][1] ^ flips[index][2];
        CHECK(syndrome > size.data + size.check);
        for (int trial = 0; trial < 20; ++trial) {
            std::vector<uint8_t> word = expected.encode(random_bits(random, size.data));
            for (int position : flips[index])
                word[position] ^= 1;
            check_decode(size, word, acq::EccOutcome::uncorrectable, expected.data_as_read(word), syndrome, 1,
                         "triple flip");
        }
    }
}
