#include "flash.h"

#include "ethernet.h"

#include <cstdio>

namespace top {

namespace {

constexpr uint8_t WRITE_ENABLE = 0x06;
constexpr uint8_t SECTOR_ERASE = 0xd8;
constexpr uint8_t PAGE_PROGRAM = 0x02;
constexpr uint8_t READ = 0x03;
constexpr uint8_t READ_STATUS = 0x05;
constexpr uint8_t READ_ID = 0x9f;
constexpr uint8_t ID[3] = {0xef, 0x40, 0x18};
constexpr uint32_t SLOT = 0x200000;
constexpr uint32_t FLASH_SIZE = 0x1000000;

std::string hex(uint32_t value)
{
  char text[16];
  std::snprintf(text, sizeof text, "0x%06x", value);
  return text;
}

}

Flash::Flash(const FlashOptions& options) : options_(options) {}

uint8_t Flash::peek(uint32_t address) const
{
  auto found = written_.find(address % FLASH_SIZE);
  return found == written_.end() ? 0xff : found->second;
}

void Flash::load(uint32_t address, const std::vector<uint8_t>& bytes)
{
  for (size_t i = 0; i < bytes.size(); i++) {
    uint32_t at = (address + i) % FLASH_SIZE;
    if (bytes[i] == 0xff)
      written_.erase(at);
    else
      written_[at] = bytes[i];
  }
}

void Flash::select(bool cs_n, uint64_t now)
{
  if (!cs_n && !selected_) {
    selected_ = true;
    bytes_in_.clear();
    bits_ = 0;
    output_phase_ = false;
    ignored_ = false;
    out_bits_ = 0;
  } else if (cs_n && selected_) {
    selected_ = false;
    driving_ = false;
    command_done(now);
  }
}

void Flash::clock_rising(bool mosi, uint64_t now)
{
  if (!selected_ || output_phase_)
    return;
  shift_in_ = uint8_t(shift_in_ << 1 | (mosi ? 1 : 0));
  if (++bits_ < 8)
    return;
  bits_ = 0;
  bytes_in_.push_back(shift_in_);
  command_ = bytes_in_[0];
  if (bytes_in_.size() == 1 && command_ == READ_ID)
    id_reads++;
  // a busy part ignores every command but READ STATUS and leaves MISO undriven
  if (bytes_in_.size() == 1 && command_ != READ_STATUS && busy(now)) {
    errors.push_back("command " + hex(command_) + " while an erase or program runs");
    ignored_ = true;
  }
  if (ignored_)
    return;
  if ((command_ == READ && bytes_in_.size() == 4) || (command_ == READ_STATUS && bytes_in_.size() == 1) ||
      (command_ == READ_ID && bytes_in_.size() == 1)) {
    output_phase_ = true;
    out_bits_ = 0;
    read_address_ = command_ == READ ? uint32_t(bytes_in_[1]) << 16 | bytes_in_[2] << 8 | bytes_in_[3] : 0;
    if (command_ == READ)
      reads++;
  }
}

void Flash::clock_falling(uint64_t now)
{
  if (!selected_ || !output_phase_)
    return;
  if (out_bits_ == 0) {
    if (command_ == READ)
      shift_out_ = peek(read_address_++);
    else if (command_ == READ_STATUS)
      shift_out_ = uint8_t((busy(now) ? 1 : 0) | (write_enabled_ ? 2 : 0));
    else
      shift_out_ = read_address_ < 3 ? ID[read_address_++] : 0xff;
    out_bits_ = 8;
  }
  driving_ = true;
  out_bit_ = shift_out_ >> 7 & 1;
  shift_out_ = uint8_t(shift_out_ << 1);
  out_bits_--;
}

void Flash::command_done(uint64_t now)
{
  if (bytes_in_.empty())
    return;
  if (bits_ != 0)
    errors.push_back("command " + hex(bytes_in_[0]) + " ended after a partial byte");
  uint8_t command = bytes_in_[0];
  if (ignored_ || (busy(now) && command != READ_STATUS))
    return;

  if (command == WRITE_ENABLE) {
    write_enabled_ = true;
    return;
  }
  if (command != SECTOR_ERASE && command != PAGE_PROGRAM)
    return;

  if (bytes_in_.size() < 4 || (command == SECTOR_ERASE && bytes_in_.size() != 4)) {
    errors.push_back("command " + hex(command) + " with " + std::to_string(bytes_in_.size()) + " bytes");
    return;
  }
  if (!write_enabled_) {
    errors.push_back("command " + hex(command) + " without WRITE ENABLE");
    return;
  }
  write_enabled_ = false;
  uint32_t address = uint32_t(bytes_in_[1]) << 16 | bytes_in_[2] << 8 | bytes_in_[3];

  // the engine must never reach beyond the primary slot, and the part would also refuse the protected half
  if (address >= SLOT)
    errors.push_back("command " + hex(command) + " at " + hex(address) + ", outside the primary slot");
  if (address >= options_.protected_from)
    return;

  if (command == SECTOR_ERASE) {
    uint32_t base = address & ~0xffffu;
    for (auto it = written_.lower_bound(base); it != written_.end() && it->first < base + 0x10000;)
      it = written_.erase(it);
    erases++;
    erased_sectors.push_back(base);
    busy_until_ = now + options_.erase_time;
    return;
  }

  size_t count = bytes_in_.size() - 4;
  if (count > 256)
    errors.push_back("page program of " + std::to_string(count) + " bytes");
  for (size_t i = 0; i < count && i < 256; i++) {
    uint32_t at = (address & ~0xffu) | ((address + i) & 0xff);
    uint8_t old = peek(at);
    if (old != 0xff)
      errors.push_back("program over an unerased byte at " + hex(at));
    uint8_t value = old & bytes_in_[4 + i];
    if (value == 0xff)
      written_.erase(at);
    else
      written_[at] = value;
  }
  programs++;
  busy_until_ = now + options_.program_time;
}

std::vector<uint8_t> test_image(uint32_t length, uint32_t seed)
{
  std::vector<uint8_t> image(length, 0xff);
  const uint8_t preamble[4] = {0xff, 0xff, 0xbd, 0xb3};
  for (int i = 0; i < 4; i++)
    image[0x100 + i] = preamble[i];
  for (int i = 0; i < 4; i++)
    image[0x104 + i] = length >> (24 - 8 * i) & 0xff;
  uint32_t state = seed * 2654435761u + 1;
  for (uint32_t i = 0x108; i + 4 < length; i++) {
    state = state * 1664525u + 1013904223u;
    image[i] = state >> 24;
  }
  uint32_t crc = crc32(image.data() + 0x100, length - 0x104);
  for (int i = 0; i < 4; i++)
    image[length - 4 + i] = crc >> (24 - 8 * i) & 0xff;
  return image;
}

bool image_whole(const std::vector<uint8_t>& slot)
{
  if (slot.size() < 0x200)
    return false;
  for (int i = 0; i < 0x100; i++)
    if (slot[i] != 0xff)
      return false;
  if (slot[0x100] != 0xff || slot[0x101] != 0xff || slot[0x102] != 0xbd || slot[0x103] != 0xb3)
    return false;
  uint32_t length = uint32_t(slot[0x104]) << 24 | slot[0x105] << 16 | slot[0x106] << 8 | slot[0x107];
  if (length < 0x200 || length > slot.size())
    return false;
  uint32_t crc = uint32_t(slot[length - 4]) << 24 | slot[length - 3] << 16 | slot[length - 2] << 8 | slot[length - 1];
  return crc == crc32(slot.data() + 0x100, length - 0x104);
}

std::string Flash::configuration(const std::vector<uint8_t>& golden) const
{
  std::vector<uint8_t> slot(SLOT);
  for (uint32_t i = 0; i < SLOT; i++)
    slot[i] = peek(i);
  if (image_whole(slot))
    return "primary";
  std::vector<uint8_t> fallback(golden.size());
  for (uint32_t i = 0; i < golden.size(); i++)
    fallback[i] = peek(0x800000 + i);
  return image_whole(fallback) ? "golden" : "none";
}

}
