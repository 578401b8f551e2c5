#include <string>
#include <vector>

#include "svdpi.h"
#include "vpi_user.h"

namespace {

struct Target {
  std::vector<vpiHandle> parts;
  std::vector<int> widths;
  int bits = 0;
};

std::vector<Target> targets;

// the part and the bit within it of a flat bit index, parts in index order
bool locate(int id, int bit, vpiHandle& part, int& offset) {
  if (id < 0 || id >= static_cast<int>(targets.size()) || bit < 0)
    return false;
  const Target& target = targets[id];
  offset = bit;
  for (size_t index = 0; index < target.parts.size(); index++) {
    if (offset < target.widths[index]) {
      part = target.parts[index];
      return true;
    }
    offset -= target.widths[index];
  }
  return false;
}

}  // namespace

// a variable or an unpacked array of variables below tb_top.dut, -1 when the simulator has no such name
extern "C" int seu_open(const char* name) {
  std::string path = std::string("tb_top.dut.") + name;
  vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr);
  if (!handle)
    return -1;
  Target target;
  int type = vpi_get(vpiType, handle);
  if (type == vpiMemory || type == vpiRegArray || type == vpiNetArray) {
    int size = vpi_get(vpiSize, handle);
    for (int index = 0; index < size; index++) {
      vpiHandle element = vpi_handle_by_index(handle, index);
      if (!element)
        return -1;
      target.parts.push_back(element);
      target.widths.push_back(vpi_get(vpiSize, element));
    }
  } else {
    target.parts.push_back(handle);
    target.widths.push_back(vpi_get(vpiSize, handle));
  }
  for (int width : target.widths)
    target.bits += width;
  targets.push_back(target);
  return static_cast<int>(targets.size()) - 1;
}

extern "C" int seu_bits(int id) {
  if (id < 0 || id >= static_cast<int>(targets.size()))
    return -1;
  return targets[id].bits;
}

extern "C" int seu_read(int id, int bit) {
  vpiHandle part;
  int offset;
  if (!locate(id, bit, part, offset))
    return -1;
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(part, &value);
  return (value.value.vector[offset / 32].aval >> (offset % 32)) & 1;
}

extern "C" int seu_flip(int id, int bit) {
  vpiHandle part;
  int offset;
  if (!locate(id, bit, part, offset))
    return -1;
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(part, &value);
  int words = (vpi_get(vpiSize, part) + 31) / 32;
  std::vector<s_vpi_vecval> vector(value.value.vector, value.value.vector + words);
  vector[offset / 32].aval ^= 1u << (offset % 32);
  value.value.vector = vector.data();
  vpi_put_value(part, &value, nullptr, vpiNoDelay);
  return 0;
}
