#include "psx_model.h"

namespace psx {

bool position_later(const Position& a, const Position& b) {
  int16_t d = static_cast<int16_t>(static_cast<uint16_t>(a.mf - b.mf));
  return d > 0 || (d == 0 && a.block > b.block);
}

Position position_next(const Position& position) {
  Position next = position;
  if (++next.block == kBlocksPerMf) {
    next.block = 0;
    ++next.mf;
  }
  return next;
}

void RateReceiver::reset() { *this = RateReceiver(); }

void RateReceiver::lock_lost() { known_ = false; }

void RateReceiver::apply(const RateMessage& message) {
  table_[message.tag] = SnapshotEntry{message.tag, message.rate, message.phase};
}

// Position, pending change, message, snapshot, in that order.
void RateReceiver::block(const DecodedBlock& block) {
  const Overhead& overhead = block.overhead;
  if (block.overhead_crc_good) {
    position_ = Position{overhead.mf, overhead.block};
    known_ = true;
  } else if (known_) {
    position_ = position_next(position_);
  }

  auto due = [&](const RateMessage& message) {
    return !position_later(Position{message.swap_mf, message.swap_block}, position_);
  };
  if (known_ && pending_.valid && due(pending_)) {
    apply(pending_);
    pending_.valid = false;
  }

  // the snapshot needs no position
  const RateMessage& message = overhead.message;
  if (known_ && message.valid && block.message_crc_good &&
      (!have_last_ || message.change != last_number_)) {
    if (pending_.valid) apply(pending_);
    pending_.valid = false;
    have_last_ = true;
    last_number_ = message.change;
    if (due(message))
      apply(message);
    else
      pending_ = message;
  }

  if (block.snapshot_crc_good) {
    table_[overhead.snap_a.tag] = overhead.snap_a;
    table_[overhead.snap_b.tag] = overhead.snap_b;
  }
}

}  // namespace psx
