#include "phy.h"

#include <cstdio>

namespace top {

namespace {

constexpr uint16_t CONTROL_RESET = 1 << 15;
constexpr uint16_t CONTROL_NEGOTIATE = 1 << 12;
constexpr uint16_t CONTROL_RESTART = 1 << 9;
constexpr uint16_t STATUS_COMPLETE = 1 << 5;
constexpr uint16_t STATUS_LINK = 1 << 2;
constexpr uint16_t ADVERTISE_100_FULL = 1 << 8;
constexpr uint16_t ADVERTISE_100_HALF = 1 << 7;
constexpr uint16_t GIGABIT_FULL = 1 << 9;
constexpr uint16_t PARTNER_GIGABIT_FULL = 1 << 11;

}

Phy::Phy(const PhyOptions& options) : options_(options)
{
  power_on();
}

void Phy::power_on()
{
  for (auto& value : regs_)
    value = 0;
  regs_[0] = CONTROL_NEGOTIATE;
  regs_[1] = 0x7949;
  regs_[2] = 0x001c;
  regs_[3] = 0xc916;
  regs_[4] = 0x01e1;
  regs_[9] = 0x0300;
  regs_[15] = 0x3000;
  regs_[options_.downshift_register] = options_.downshift_bits;
  link_ = false;
  link_latched_low_ = true;
  negotiating_ = false;
  bit_count_ = 0;
  ones_ = 0;
  preamble_ = false;
  drive_ = false;
  read_bits_left_ = 0;
}

double Phy::rxc_period() const
{
  if (in_reset_)
    return 0;
  if (!link_)
    return 400'000;
  return speed_ == 1000 ? 8'000 : speed_ == 100 ? 40'000 : 400'000;
}

void Phy::reset_pin(bool reset_n, uint64_t now)
{
  if (!reset_n && !in_reset_) {
    in_reset_ = true;
    reset_low_since = now;
    resets++;
    power_on();
  } else if (reset_n && in_reset_) {
    in_reset_ = false;
    last_reset = now - reset_low_since;
    released_at = now;
    if (last_reset > longest_reset)
      longest_reset = last_reset;
    restart(now);
  }
}

void Phy::cable(bool connected, uint64_t now)
{
  connected_ = connected;
  if (!connected) {
    link_ = false;
    link_latched_low_ = true;
    negotiating_ = false;
  } else if (!in_reset_) {
    restart(now);
  }
}

void Phy::restart(uint64_t now)
{
  link_ = false;
  link_latched_low_ = true;
  negotiating_ = connected_;
  negotiation_done_ = now + options_.negotiation_time;
}

// the partner either negotiates gigabit full duplex, or is a 100 Mb/s port that the PHY finds by
// parallel detection whatever it advertises
void Phy::resolve()
{
  regs_[5] = 0;
  regs_[10] &= ~(PARTNER_GIGABIT_FULL | (1 << 15));
  if (!options_.partner_gigabit) {
    link_ = true;
    speed_ = 100;
    full_duplex_ = false;
    regs_[1] &= ~STATUS_COMPLETE;
  } else if (regs_[9] & GIGABIT_FULL) {
    link_ = true;
    speed_ = 1000;
    full_duplex_ = true;
    regs_[5] = 0x41e1;
    regs_[10] |= PARTNER_GIGABIT_FULL;
    regs_[1] |= STATUS_COMPLETE;
  } else if (regs_[4] & (ADVERTISE_100_FULL | ADVERTISE_100_HALF)) {
    link_ = true;
    speed_ = 100;
    full_duplex_ = regs_[4] & ADVERTISE_100_FULL;
    regs_[5] = 0x41e1;
    regs_[10] |= PARTNER_GIGABIT_FULL;
    regs_[1] |= STATUS_COMPLETE;
  } else {
    link_ = false;
    regs_[1] |= STATUS_COMPLETE;
  }
}

void Phy::update(uint64_t now)
{
  if (negotiating_ && !in_reset_ && now >= negotiation_done_) {
    negotiating_ = false;
    resolve();
  }
}

uint16_t Phy::read_reg(unsigned number)
{
  uint16_t value = regs_[number];
  if (number == 1) {
    value = (value & ~STATUS_LINK) | (link_ && !link_latched_low_ ? STATUS_LINK : 0);
    link_latched_low_ = false;
  }
  return value;
}

void Phy::write_reg(unsigned number, uint16_t value, uint64_t now)
{
  if (number == 0) {
    if (value & CONTROL_RESET) {
      power_on();
      restart(now);
      return;
    }
    regs_[0] = value & ~(CONTROL_RESET | CONTROL_RESTART);
    if (value & CONTROL_RESTART)
      restart(now);
    return;
  }
  if (number == 1 || number == 2 || number == 3 || number == 5 || number == 10 || number == 15)
    return;
  regs_[number] = value;
}

// one rising edge of MDC, after which the PHY's own output changes
void Phy::mdc_rising(bool mdio, uint64_t now)
{
  if (in_reset_)
    return;

  if (read_bits_left_ > 0) {
    read_bits_left_--;
    if (read_bits_left_ == 17) {
      drive_ = true;
      value_ = false;
    } else if (read_bits_left_ > 0) {
      drive_ = true;
      value_ = read_value_ >> (read_bits_left_ - 1) & 1;
    } else {
      drive_ = false;
    }
    return;
  }

  if (!preamble_) {
    ones_ = mdio ? ones_ + 1 : 0;
    if (ones_ >= 32)
      preamble_ = true;
    return;
  }

  // preamble seen: wait for the start bits, then 30 bits of frame
  if (bit_count_ == 0 && mdio)
    return;
  shift_ = shift_ << 1 | (mdio ? 1 : 0);
  bit_count_++;

  if (bit_count_ == 2 && (shift_ & 3) != 1) {
    errors.push_back("mdio start bits not 01");
    bit_count_ = 0;
    preamble_ = false;
    ones_ = 0;
    return;
  }

  if (bit_count_ == 14) {
    unsigned operation = shift_ >> 10 & 3;
    unsigned phy = shift_ >> 5 & 31;
    unsigned number = shift_ & 31;
    if (operation == 2) {
      MdioAccess access{now, false, phy, number, 0};
      bit_count_ = 0;
      preamble_ = false;
      ones_ = 0;
      if (phy == options_.address) {
        read_value_ = read_reg(number);
        access.value = read_value_;
        read_bits_left_ = 18;
      }
      accesses.push_back(access);
    } else if (operation != 1) {
      errors.push_back("mdio operation code " + std::to_string(operation));
      bit_count_ = 0;
      preamble_ = false;
      ones_ = 0;
    }
    return;
  }

  if (bit_count_ == 32) {
    unsigned phy = shift_ >> 23 & 31;
    unsigned number = shift_ >> 18 & 31;
    if ((shift_ >> 16 & 3) != 2)
      errors.push_back("mdio write turnaround not 10");
    uint16_t value = shift_ & 0xffff;
    accesses.push_back({now, true, phy, number, value});
    if (phy == options_.address)
      write_reg(number, value, now);
    bit_count_ = 0;
    preamble_ = false;
    ones_ = 0;
  }
}

}
