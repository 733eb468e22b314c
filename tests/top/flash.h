#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace top {

// a 128 Mbit serial NOR flash in single-bit SPI mode 0, with the upper half block-protected
struct FlashOptions {
  uint64_t erase_time = 40'000'000;
  uint64_t program_time = 2'000'000;
  uint32_t protected_from = 0x800000;
};

class Flash {
 public:
  explicit Flash(const FlashOptions& options);

  void select(bool cs_n, uint64_t now);
  void clock_rising(bool mosi, uint64_t now);
  void clock_falling(uint64_t now);
  bool miso_drive() const { return driving_; }
  bool miso_value() const { return out_bit_; }

  uint8_t peek(uint32_t address) const;
  void load(uint32_t address, const std::vector<uint8_t>& bytes);
  bool busy(uint64_t now) const { return now < busy_until_; }

  // the image the device would configure from: the primary slot if its image is whole
  std::string configuration(const std::vector<uint8_t>& golden) const;

  std::vector<std::string> errors;
  int erases = 0;
  int programs = 0;
  int reads = 0;
  int id_reads = 0;
  std::vector<uint32_t> erased_sectors;

 private:
  void command_done(uint64_t now);

  FlashOptions options_;
  std::map<uint32_t, uint8_t> written_;
  bool selected_ = false;
  bool write_enabled_ = false;
  uint64_t busy_until_ = 0;
  std::vector<uint8_t> bytes_in_;
  int bits_ = 0;
  uint8_t shift_in_ = 0;
  uint8_t command_ = 0;
  uint32_t read_address_ = 0;
  uint8_t shift_out_ = 0xff;
  int out_bits_ = 0;
  bool driving_ = false;
  bool out_bit_ = true;
  bool output_phase_ = false;
  bool ignored_ = false;
};

// a test bitstream: 256 bytes of 0xff, the ECP5 preamble, a length, pseudo-random body and a crc
std::vector<uint8_t> test_image(uint32_t length, uint32_t seed);
bool image_whole(const std::vector<uint8_t>& slot);

}
