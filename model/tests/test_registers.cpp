#include "acq_engine.hpp"
#include "acq_model.h"
#include "check.hpp"

namespace {

struct Field {
    int address;
    uint32_t reset;
    uint32_t mask;
};

// read-write registers with their reset values and field widths
const Field kFields[] = {
    {0x0003, 0, 0x7},        {0x0005, 0x7, 0xF},      {0x0009, 1000, 0xFFFF},   {0x0010, 0, 0x1FFF},
    {0x0011, 0, 0xFFFF},     {0x0012, 0, 0xFFFFF},    {0x0013, 0, 0xFFFFFF},    {0x0015, 0x1AB0, 0xFFFF},
    {0x0016, 95, 0xFF},      {0x0018, 0x400000, 0x7FFFFF}, {0x0019, 142, 0xFF}, {0x001A, 0, 0x7F},
    {0x001B, 84, 0x7F},      {0x001C, 0xF, 0xF},
};

const int kReadOnlyZero[] = {0x0004, 0x0020, 0x0021, 0x0022, 0x0023, 0x0024, 0x0025, 0x0026, 0x0027,
                             0x0028, 0x0030, 0x0031, 0x0040, 0x0041, 0x0042, 0x0043, 0x0044};

}

TEST(register_reset_values)
{
    acq_model_reset();
    CHECK_EQUAL(acq_model_read_reg(0x0000), 0xB31A0001u);
    for (const Field& field : kFields)
        CHECK_MESSAGE(acq_model_read_reg(field.address) == field.reset,
                      "register " << field.address << " reads " << acq_model_read_reg(field.address));
    for (int address : kReadOnlyZero)
        CHECK_MESSAGE(acq_model_read_reg(address) == 0, "register " << address);
}

TEST(register_fields)
{
    acq_model_reset();
    for (const Field& field : kFields) {
        acq_model_write_reg(field.address, 0xFFFFFFFFu);
        CHECK_MESSAGE(acq_model_read_reg(field.address) == field.mask,
                      "register " << field.address << " reads " << acq_model_read_reg(field.address));
        acq_model_write_reg(field.address, 0x5A5A5A5Au);
        CHECK_MESSAGE(acq_model_read_reg(field.address) == (0x5A5A5A5Au & field.mask), "register " << field.address);
    }

    acq_model_write_reg(0x0014, 0xFFFFFFE0u | 19);
    CHECK_EQUAL(acq_model_read_reg(0x0014), 19u);

    // a zero timeout is ignored
    acq_model_write_reg(0x0009, 250);
    acq_model_write_reg(0x0009, 0);
    CHECK_EQUAL(acq_model_read_reg(0x0009), 250u);

    // read-only and unmapped addresses
    acq_model_reset();
    acq_model_write_reg(0x0000, 0);
    CHECK_EQUAL(acq_model_read_reg(0x0000), 0xB31A0001u);
    for (int address : kReadOnlyZero) {
        if (address == 0x0004)
            continue;
        acq_model_write_reg(address, 0xFFFFFFFFu);
        CHECK_MESSAGE(acq_model_read_reg(address) == 0, "register " << address);
    }
    for (int address : {0x0006, 0x0007, 0x0017, 0x001D, 0x002F, 0x0045, 0x0FFF})
        CHECK_MESSAGE(acq_model_read_reg(address) == 0, "address " << address);
}
