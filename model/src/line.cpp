#include <cstring>
#include <deque>

#include "psx_model.h"

namespace psx {

namespace {

constexpr int kBlockBytes = kBlockBits / 8;
constexpr int kScrambleStart = 160;

using BlockBits = std::array<uint8_t, kBlockBytes>;

bool get_bit(const BlockBits& block, int index) {
  return (block[index >> 3] >> (7 - (index & 7))) & 1;
}

void set_bit(BlockBits& block, int index, bool value) {
  uint8_t mask = static_cast<uint8_t>(0x80 >> (index & 7));
  if (value)
    block[index >> 3] |= mask;
  else
    block[index >> 3] &= static_cast<uint8_t>(~mask);
}

uint64_t get_field(const BlockBits& block, int first, int size) {
  uint64_t value = 0;
  for (int i = 0; i < size; ++i) value = (value << 1) | get_bit(block, first + i);
  return value;
}

void set_field(BlockBits& block, int first, int size, uint64_t value) {
  for (int i = 0; i < size; ++i) set_bit(block, first + i, (value >> (size - 1 - i)) & 1);
}

uint16_t field_crc(const BlockBits& block, int first, int last) {
  uint16_t crc = 0xFFFF;
  for (int i = first; i <= last; ++i) crc = crc16_update(crc, get_bit(block, i), 1);
  return crc;
}

// Frame-synchronous PRBS15 over bits 160 to the block end
void scramble(BlockBits& block) {
  uint16_t state = 0x7FFF;
  for (int i = kScrambleStart; i < kBlockBits; ++i) {
    bool feedback = ((state >> 14) ^ (state >> 13)) & 1;
    if (feedback) block[i >> 3] ^= static_cast<uint8_t>(0x80 >> (i & 7));
    state = static_cast<uint16_t>(((state << 1) | feedback) & 0x7FFF);
  }
}

// bit 160 is byte-aligned, so the BIP bytes are whole block bytes
uint8_t bip8(const BlockBits& block) {
  uint8_t bip = 0;
  for (int i = kScrambleStart / 8; i < kBlockBytes; ++i) bip ^= block[i];
  return bip;
}

uint32_t faw_lane(int lane) { return kFawLane0 + kFawStep * static_cast<uint32_t>(lane); }

// OVERHEAD FIELDS

void write_snapshot(BlockBits& block, int first, const SnapshotEntry& entry) {
  set_field(block, first, 8, entry.tag);
  set_field(block, first + 8, 11, entry.rate);
  set_field(block, first + 19, 11, entry.phase);
}

SnapshotEntry read_snapshot(const BlockBits& block, int first) {
  SnapshotEntry entry;
  entry.tag = static_cast<uint8_t>(get_field(block, first, 8));
  entry.rate = static_cast<uint16_t>(get_field(block, first + 8, 11));
  entry.phase = static_cast<uint16_t>(get_field(block, first + 19, 11));
  return entry;
}

void words_from_block(const BlockBits& block, BlockWords& words) {
  for (int w = 0; w < kWordsPerBlock; ++w)
    std::memcpy(words[w].bytes.data(), block.data() + 10 * w, 10);
}

void block_from_words(const BlockWords& words, BlockBits& block) {
  for (int w = 0; w < kWordsPerBlock; ++w)
    std::memcpy(block.data() + 10 * w, words[w].bytes.data(), 10);
}

}  // namespace

// WORDS

bool Word80::bit(int word_bit) const {
  int index = 79 - word_bit;
  return (bytes[index >> 3] >> (7 - (index & 7))) & 1;
}

void Word80::set_bit(int word_bit, bool value) {
  int index = 79 - word_bit;
  uint8_t mask = static_cast<uint8_t>(0x80 >> (index & 7));
  if (value)
    bytes[index >> 3] |= mask;
  else
    bytes[index >> 3] &= static_cast<uint8_t>(~mask);
}

void word_to_sv(const Word80& word, uint32_t sv[3]) {
  sv[0] = sv[1] = sv[2] = 0;
  for (int b = 0; b < 80; ++b)
    if (word.bit(b)) sv[b / 32] |= 1u << (b % 32);
}

Word80 word_from_sv(const uint32_t sv[3]) {
  Word80 word;
  for (int b = 0; b < 80; ++b) word.set_bit(b, (sv[b / 32] >> (b % 32)) & 1);
  return word;
}

int snapshot_row(uint16_t mf, int block) { return (24 * mf + block) % 128; }

// ENCODER

void LineEncoder::reset() { previous_bip_ = 0; }

void LineEncoder::encode(const Overhead& overhead, const BlockSlots& slots, BlockWords& words) {
  BlockBits block{};

  for (int i = 0; i < 160; ++i) set_bit(block, i, (faw_lane(i % 5) >> (31 - i / 5)) & 1);

  set_field(block, 160, 8, overhead.block);
  set_field(block, 168, 16, overhead.mf);
  set_field(block, 184, 1, overhead.rdi);
  set_field(block, 192, 8, previous_bip_);
  set_field(block, 200, 16, field_crc(block, 160, 199));

  const RateMessage& message = overhead.message;
  set_field(block, 216, 1, message.valid);
  set_field(block, 224, 8, message.change);
  set_field(block, 232, 8, message.tag);
  set_field(block, 240, 11, message.rate);
  set_field(block, 251, 11, message.phase);
  set_field(block, 262, 16, message.swap_mf);
  set_field(block, 278, 5, message.swap_block);
  set_field(block, 296, 16, field_crc(block, 216, 295));

  write_snapshot(block, 312, overhead.snap_a);
  write_snapshot(block, 344, overhead.snap_b);
  set_field(block, 376, 16, field_crc(block, 312, 375));

  for (int k = 0; k < kSlotsPerBlock; ++k)
    std::memcpy(block.data() + (kOverheadBits + k * kSlotBits) / 8, slots[k].data(),
                kContainerBytes);

  scramble(block);
  previous_bip_ = bip8(block);
  words_from_block(block, words);
}

// DECODER

void LineDecoder::reset() {
  have_previous_ = false;
  previous_bip_ = 0;
}

DecodedBlock LineDecoder::decode(const BlockWords& words) {
  DecodedBlock out;
  BlockBits block;
  block_from_words(words, block);

  uint8_t bip = bip8(block);
  out.faw_good = true;
  for (int i = 0; i < 160; ++i)
    if (get_bit(block, i) != (((faw_lane(i % 5) >> (31 - i / 5)) & 1) != 0)) out.faw_good = false;

  scramble(block);

  Overhead& overhead = out.overhead;
  overhead.block = static_cast<uint8_t>(get_field(block, 160, 8));
  overhead.mf = static_cast<uint16_t>(get_field(block, 168, 16));
  overhead.rdi = get_field(block, 184, 1);
  overhead.bip = static_cast<uint8_t>(get_field(block, 192, 8));
  out.overhead_crc_good = get_field(block, 200, 16) == field_crc(block, 160, 199);

  RateMessage& message = overhead.message;
  message.valid = get_field(block, 216, 1);
  message.change = static_cast<uint8_t>(get_field(block, 224, 8));
  message.tag = static_cast<uint8_t>(get_field(block, 232, 8));
  message.rate = static_cast<uint16_t>(get_field(block, 240, 11));
  message.phase = static_cast<uint16_t>(get_field(block, 251, 11));
  message.swap_mf = static_cast<uint16_t>(get_field(block, 262, 16));
  message.swap_block = static_cast<uint8_t>(get_field(block, 278, 5));
  out.message_crc_good = get_field(block, 296, 16) == field_crc(block, 216, 295);

  overhead.snap_a = read_snapshot(block, 312);
  overhead.snap_b = read_snapshot(block, 344);
  out.snapshot_crc_good = get_field(block, 376, 16) == field_crc(block, 312, 375);

  out.bip_checked = have_previous_;
  out.bip_good = !have_previous_ || overhead.bip == previous_bip_;
  if (have_previous_)
    out.bip_errors = __builtin_popcount(static_cast<unsigned>(overhead.bip ^ previous_bip_));
  have_previous_ = true;
  previous_bip_ = bip;

  for (int k = 0; k < kSlotsPerBlock; ++k)
    std::memcpy(out.slots[k].data(), block.data() + (kOverheadBits + k * kSlotBits) / 8,
                kContainerBytes);
  return out;
}

// ---------------------------------------------------------------------------
// FAR-END TRANSMITTER AND RECEIVER
// ---------------------------------------------------------------------------

namespace {

struct LineTx {
  LineEncoder encoder;
  Overhead overhead;
  std::array<SnapshotEntry, kServices> table{};
  std::deque<Container> queue;
  BlockWords words{};
  int word_index = kWordsPerBlock;
  int block = 0;
  uint16_t mf = 0;
  bool started = false;

  void next_block() {
    if (started && ++block == kBlocksPerMf) {
      block = 0;
      ++mf;
    }
    started = true;
    overhead.block = static_cast<uint8_t>(block);
    overhead.mf = mf;
    const RateMessage& message = overhead.message;
    if (message.valid && message.swap_mf == mf && message.swap_block == block)
      table[message.tag] = SnapshotEntry{message.tag, message.rate, message.phase};
    int row = snapshot_row(mf, block);
    overhead.snap_a = table[2 * row];
    overhead.snap_b = table[2 * row + 1];
    BlockSlots slots;
    for (auto& slot : slots) {
      if (queue.empty()) {
        slot = idle_container();
      } else {
        slot = queue.front();
        queue.pop_front();
      }
    }
    encoder.encode(overhead, slots, words);
    word_index = 0;
  }
};

struct LineRx {
  LineDecoder decoder;
  RateReceiver receiver;
  BlockWords words{};
  int word_index = -1;
  DecodedBlock last;
  std::deque<Container> containers;
  std::array<uint64_t, 8> counters{};

  bool push(const Word80& word, bool sob) {
    if (sob) word_index = 0;
    if (word_index < 0) return false;
    words[word_index++] = word;
    if (word_index < kWordsPerBlock) return false;
    word_index = -1;
    last = decoder.decode(words);
    if (last.faw_good) receiver.block(last);
    ++counters[0];
    if (!last.faw_good) ++counters[1];
    counters[2] += static_cast<uint64_t>(last.bip_errors);
    if (!last.overhead_crc_good) ++counters[3];
    if (!last.message_crc_good) ++counters[4];
    for (const Container& slot : last.slots) {
      uint64_t word_header = container_header(slot);
      int type = header_unpack(word_header).type;
      if (!header_good(word_header) || (type != kTypeData && type != kTypeIdle)) {
        ++counters[5];
      } else if (type == kTypeIdle) {
        ++counters[6];
      } else {
        ++counters[7];
        containers.push_back(slot);
      }
    }
    return true;
  }
};

Container container_from_beats(const uint32_t beats[32]) {
  Container container{};
  for (int b = 0; b < 4; ++b) container_from_beat(container, b, beats + 8 * b);
  return container;
}

void container_to_beats(const Container& container, uint32_t beats[32]) {
  for (int b = 0; b < 4; ++b) container_to_beat(container, b, beats + 8 * b);
}

}  // namespace

}  // namespace psx

using psx::LineRx;
using psx::LineTx;

// C ENTRY POINTS

extern "C" void* psx_line_tx_new(void) { return new LineTx; }
extern "C" void psx_line_tx_free(void* handle) { delete static_cast<LineTx*>(handle); }

extern "C" void psx_line_tx_set_rdi(void* handle, int rdi) {
  static_cast<LineTx*>(handle)->overhead.rdi = rdi != 0;
}

extern "C" void psx_line_tx_set_message(void* handle, int valid, int change, int tag, int rate,
                                        int phase, int swap_mf, int swap_block) {
  psx::RateMessage& message = static_cast<LineTx*>(handle)->overhead.message;
  message.valid = valid != 0;
  message.change = static_cast<uint8_t>(change);
  message.tag = static_cast<uint8_t>(tag);
  message.rate = static_cast<uint16_t>(rate);
  message.phase = static_cast<uint16_t>(phase);
  message.swap_mf = static_cast<uint16_t>(swap_mf);
  message.swap_block = static_cast<uint8_t>(swap_block);
}

extern "C" void psx_line_tx_set_snapshot(void* handle, int tag, int rate, int phase) {
  psx::SnapshotEntry& entry = static_cast<LineTx*>(handle)->table[tag & 0xFF];
  entry.tag = static_cast<uint8_t>(tag);
  entry.rate = static_cast<uint16_t>(rate);
  entry.phase = static_cast<uint16_t>(phase);
}

extern "C" void psx_line_tx_push_container(void* handle, const uint32_t beats[32]) {
  static_cast<LineTx*>(handle)->queue.push_back(psx::container_from_beats(beats));
}

extern "C" int psx_line_tx_queued(void* handle) {
  return static_cast<int>(static_cast<LineTx*>(handle)->queue.size());
}

extern "C" int psx_line_tx_next_word(void* handle, uint32_t word[3]) {
  LineTx* tx = static_cast<LineTx*>(handle);
  bool first = false;
  if (tx->word_index >= psx::kWordsPerBlock) {
    tx->next_block();
    first = true;
  }
  psx::word_to_sv(tx->words[tx->word_index++], word);
  return first ? 1 : 0;
}

extern "C" void* psx_line_rx_new(void) { return new LineRx; }
extern "C" void psx_line_rx_free(void* handle) { delete static_cast<LineRx*>(handle); }

extern "C" int psx_line_rx_push_word(void* handle, const uint32_t word[3], int sob) {
  return static_cast<LineRx*>(handle)->push(psx::word_from_sv(word), sob != 0) ? 1 : 0;
}

extern "C" int psx_line_rx_pop_container(void* handle, uint32_t beats[32]) {
  LineRx* rx = static_cast<LineRx*>(handle);
  if (rx->containers.empty()) return 0;
  psx::container_to_beats(rx->containers.front(), beats);
  rx->containers.pop_front();
  return 1;
}

extern "C" uint64_t psx_line_rx_counter(void* handle, int index) {
  LineRx* rx = static_cast<LineRx*>(handle);
  return index >= 0 && index < 8 ? rx->counters[index] : 0;
}

extern "C" int psx_line_rx_table(void* handle, int tag, int field) {
  const psx::SnapshotEntry& entry = static_cast<LineRx*>(handle)->receiver.entry(tag);
  return field == 0 ? entry.rate : field == 1 ? entry.phase : -1;
}

extern "C" void psx_line_rx_lock_lost(void* handle) {
  static_cast<LineRx*>(handle)->receiver.lock_lost();
}

extern "C" int psx_line_rx_overhead(void* handle, int field) {
  const psx::Overhead& overhead = static_cast<LineRx*>(handle)->last.overhead;
  switch (field) {
    case 0: return overhead.block;
    case 1: return overhead.mf;
    case 2: return overhead.rdi;
    case 3: return overhead.message.valid;
    case 4: return overhead.message.change;
    case 5: return overhead.message.tag;
    case 6: return overhead.message.rate;
    case 7: return overhead.message.phase;
    case 8: return overhead.message.swap_mf;
    case 9: return overhead.message.swap_block;
    default: return -1;
  }
}
