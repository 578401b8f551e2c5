#include <cmath>
#include <random>

#include "acq_stages.hpp"
#include "check.hpp"
#include "datapath.hpp"

namespace {

// code drift of bin b from the pass midpoint to the centre of block k, in samples
double real_drift(int block, int blocks, int bin)
{
    double interval = 102300.0 * (2 * block + 1 - blocks);
    double offset = (bin - 19.5) * 25.0;
    return -offset / 1268.52e6 * interval;
}

}

TEST(drift_formula)
{
    for (int blocks = 1; blocks <= 255; ++blocks)
        for (int block = 0; block < blocks; ++block)
            for (int bin = 0; bin < 40; ++bin)
                CHECK_MESSAGE(acq::drift(block, blocks, bin) == datapath::drift(block, blocks, bin),
                              "k " << block << " K " << blocks << " b " << bin);
}

TEST(drift_against_real_drift)
{
    const double exact_constant = 1048576.0 * 102300.0 * 12.5 / 1268.52e6;
    const double constant_error = std::fabs(1057.0 - exact_constant) / 1048576.0;
    CHECK(std::fabs(1057.0 - exact_constant) < 0.5);

    for (int blocks : {1, 2, 3, 17, 100, 141, 142, 143}) {
        for (int block = 0; block < blocks; ++block) {
            for (int bin = 0; bin < 40; ++bin) {
                double expected = real_drift(block, blocks, bin);
                double bound = 0.5 + std::abs((2 * block - blocks + 1) * (2 * bin - 39)) * constant_error + 1e-12;
                int value = acq::drift(block, blocks, bin);
                CHECK_MESSAGE(std::fabs(value - expected) <= bound,
                              "k " << block << " K " << blocks << " b " << bin << ": " << value << " against "
                                   << expected);
            }
        }
    }

    // upper bins drift to lower lanes late in the pass
    CHECK_EQUAL(acq::drift(141, 142, 39), -6);
    CHECK_EQUAL(acq::drift(0, 142, 39), 6);
    CHECK_EQUAL(acq::drift(0, 142, 0), -6);
    CHECK_EQUAL(acq::drift(70, 142, 20), 0);
}

TEST(drift_complete_cells_142)
{
    int lowest = 0, highest = 0;
    for (int block = 0; block < 142; ++block) {
        for (int bin = 0; bin < 40; ++bin) {
            lowest = std::min(lowest, acq::drift(block, 142, bin));
            highest = std::max(highest, acq::drift(block, 142, bin));
        }
    }
    CHECK_EQUAL(lowest, -6);
    CHECK_EQUAL(highest, 6);

    int first_complete = -1, last_complete = -1;
    for (int cell = 0; cell < 256; ++cell) {
        bool complete = true;
        for (int block = 0; block < 142; ++block)
            for (int bin = 0; bin < 40; ++bin) {
                int source = cell + acq::drift(block, 142, bin);
                complete = complete && source >= 0 && source < 256;
            }
        if (complete && first_complete < 0)
            first_complete = cell;
        if (complete)
            last_complete = cell;
    }
    CHECK_EQUAL(first_complete, 6);
    CHECK_EQUAL(last_complete, 249);
}

TEST(drift_following_accumulation)
{
    std::mt19937 random(61);
    for (int blocks : {3, 142}) {
        std::vector<uint32_t> cells(256 * 40, 0xDEADBEEF);
        std::vector<uint32_t> expected(256 * 40, 0);
        std::vector<uint8_t> written(256 * 40, 0);
        std::vector<uint32_t> magnitudes(256 * 40);

        for (int block = 0; block < blocks; ++block) {
            for (auto& value : magnitudes)
                value = random() % (1u << 24);
            acq::accumulate_block(cells, magnitudes, block, blocks);

            for (int cell = 0; cell < 256; ++cell) {
                for (int bin = 0; bin < 40; ++bin) {
                    int source = cell + datapath::drift(block, blocks, bin);
                    if (source < 0 || source >= 256)
                        continue;
                    if (block == 0) {
                        expected[cell * 40 + bin] = magnitudes[source * 40 + bin];
                        written[cell * 40 + bin] = 1;
                    } else {
                        expected[cell * 40 + bin] += magnitudes[source * 40 + bin];
                    }
                }
            }
        }

        // cells without a block-0 source hold no defined value and are not compared
        for (int index = 0; index < 256 * 40; ++index)
            if (written[index])
                CHECK_MESSAGE(cells[index] == expected[index],
                              "K " << blocks << " cell " << index / 40 << " bin " << index % 40);
        CHECK_EQUAL(acq::cell_index(7, 3), 7 * 40 + 3);
    }
}

TEST(peak_and_floor)
{
    std::mt19937 random(62);
    std::vector<uint32_t> cells(256 * 40);
    uint64_t floor = 0;
    for (int cell = 0; cell < 256; ++cell) {
        for (int bin = 0; bin < 40; ++bin) {
            uint32_t value = 0xF0000000u + random() % 0x01000000u;
            cells[cell * 40 + bin] = value;
            if (cell >= 6 && cell <= 249)
                floor += value;
        }
    }

    // incomplete cells are ignored even when larger
    cells[5 * 40 + 2] = 0xFFFFFFFFu;
    cells[250 * 40 + 2] = 0xFFFFFFFFu;
    cells[0] = 0xFFFFFFFFu;

    // equal values go to the smallest cell and then the smallest bin
    const uint32_t top = 0xFFFFFFF0u;
    const int ties[][2] = {{120, 0}, {100, 7}, {100, 3}, {249, 39}};
    for (auto& tie : ties) {
        floor -= cells[tie[0] * 40 + tie[1]];
        cells[tie[0] * 40 + tie[1]] = top;
        floor += top;
    }

    acq::Peak peak = acq::find_peak(cells);
    CHECK_EQUAL(peak.peak, top);
    CHECK_EQUAL(peak.cell, 100);
    CHECK_EQUAL(peak.bin, 3);
    CHECK_EQUAL(peak.floor, floor);
    CHECK(peak.floor > (uint64_t(1) << 32));
    CHECK(peak.floor < (uint64_t(1) << 48));

    // bin order within one cell, and the last complete cell
    std::vector<uint32_t> flat(256 * 40, 1);
    flat[249 * 40 + 39] = 9;
    flat[7 * 40 + 39] = 9;
    flat[8 * 40 + 0] = 9;
    peak = acq::find_peak(flat);
    CHECK_EQUAL(peak.cell, 7);
    CHECK_EQUAL(peak.bin, 39);
    CHECK_EQUAL(peak.floor, uint64_t(9760 + 3 * 8));

    std::vector<uint32_t> last(256 * 40, 0);
    last[249 * 40 + 39] = 1;
    peak = acq::find_peak(last);
    CHECK(peak.cell == 249 && peak.bin == 39 && peak.peak == 1 && peak.floor == 1);

    std::vector<uint32_t> zero(256 * 40, 0);
    peak = acq::find_peak(zero);
    CHECK(peak.cell == 6 && peak.bin == 0 && peak.peak == 0 && peak.floor == 0);
}
