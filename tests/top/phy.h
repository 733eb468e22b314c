#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace top {

// a gigabit PHY seen from its MDIO and RGMII pins, with a link partner
struct PhyOptions {
  unsigned address = 1;
  // vendor register that enables downshift, and its enable bits after reset
  unsigned downshift_register = 0x14;
  uint16_t downshift_bits = 0x0010;
  // partner: gigabit full duplex with auto-negotiation, or a fixed 100 Mb/s port without it
  bool partner_gigabit = true;
  // auto-negotiation time after a restart, ps
  uint64_t negotiation_time = 30'000'000;
};

struct MdioAccess {
  uint64_t time = 0;
  bool write = false;
  unsigned phy = 0;
  unsigned reg = 0;
  uint16_t value = 0;
};

class Phy {
 public:
  explicit Phy(const PhyOptions& options);

  // pins, called by the bench
  void reset_pin(bool reset_n, uint64_t now);
  void mdc_rising(bool mdio, uint64_t now);
  bool mdio_drive() const { return drive_; }
  bool mdio_value() const { return value_; }
  void update(uint64_t now);

  // link as the partner and the cable make it
  void cable(bool connected, uint64_t now);
  void set_partner_gigabit(bool gigabit) { options_.partner_gigabit = gigabit; }
  int speed() const { return link_ ? speed_ : 0; }
  bool link() const { return link_; }
  bool gigabit() const { return link_ && speed_ == 1000 && full_duplex_; }
  bool in_reset() const { return in_reset_; }
  // RXC period, 0 while the PHY drives no clock
  double rxc_period() const;

  uint16_t reg(unsigned number) const { return regs_[number & 31]; }
  std::vector<MdioAccess> accesses;
  std::vector<std::string> errors;
  uint64_t reset_low_since = 0;
  uint64_t longest_reset = 0;
  uint64_t last_reset = 0;
  uint64_t released_at = 0;
  int resets = 0;

 private:
  void power_on();
  void restart(uint64_t now);
  void resolve();
  uint16_t read_reg(unsigned number);
  void write_reg(unsigned number, uint16_t value, uint64_t now);

  PhyOptions options_;
  uint16_t regs_[32] = {};
  bool in_reset_ = true;
  bool connected_ = true;
  bool link_ = false;
  bool link_latched_low_ = true;
  int speed_ = 0;
  bool full_duplex_ = false;
  bool negotiating_ = false;
  uint64_t negotiation_done_ = 0;

  // mdio frame
  int bit_count_ = 0;
  uint64_t shift_ = 0;
  bool preamble_ = false;
  int ones_ = 0;
  bool drive_ = false;
  bool value_ = true;
  int read_bits_left_ = 0;
  uint16_t read_value_ = 0;
};

}
