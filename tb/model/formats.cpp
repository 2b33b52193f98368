#include <cstdio>
#include <string>
#include <vector>

#include "bench.h"

namespace bench {

namespace {

using psx::Container;
using psx::Header;

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

// REFERENCE CRC AND SCRAMBLER
uint16_t crc_step(uint16_t crc, int bit) {
  int feedback = ((crc >> 15) & 1) ^ (bit & 1);
  crc = static_cast<uint16_t>(crc << 1);
  return feedback ? static_cast<uint16_t>(crc ^ 0x1021) : crc;
}

uint16_t crc_value(uint64_t value, int bits) {
  uint16_t crc = 0xFFFF;
  for (int i = bits - 1; i >= 0; --i) crc = crc_step(crc, static_cast<int>((value >> i) & 1));
  return crc;
}

using Bits = std::vector<int>;  // block bits in time order

uint16_t crc_range(const Bits& bits, int first, int last) {
  uint16_t crc = 0xFFFF;
  for (int i = first; i <= last; ++i) crc = crc_step(crc, bits[i]);
  return crc;
}

void put(Bits& bits, int first, int size, uint64_t value) {
  for (int i = 0; i < size; ++i) bits[first + i] = static_cast<int>((value >> (size - 1 - i)) & 1);
}

uint64_t get(const Bits& bits, int first, int size) {
  uint64_t value = 0;
  for (int i = 0; i < size; ++i) value = (value << 1) | static_cast<uint64_t>(bits[first + i]);
  return value;
}

void scramble(Bits& bits) {
  uint16_t state = 0x7FFF;
  for (int i = 160; i < psx::kBlockBits; ++i) {
    int feedback = ((state >> 14) ^ (state >> 13)) & 1;
    bits[i] ^= feedback;
    state = static_cast<uint16_t>(((state << 1) | feedback) & 0x7FFF);
  }
}

uint8_t bip8(const Bits& scrambled) {
  uint8_t bip = 0;
  for (int i = 160; i < psx::kBlockBits; i += 8) bip ^= static_cast<uint8_t>(get(scrambled, i, 8));
  return bip;
}

uint32_t faw(int lane) { return 0xF6F62828u + 0x00000101u * static_cast<uint32_t>(lane); }

// Block as sent, from the line section's tables
Bits build_block(const psx::Overhead& overhead, const psx::BlockSlots& slots, uint8_t previous_bip) {
  Bits bits(psx::kBlockBits, 0);
  for (int i = 0; i < 160; ++i) bits[i] = static_cast<int>((faw(i % 5) >> (31 - i / 5)) & 1);
  put(bits, 160, 8, overhead.block);
  put(bits, 168, 16, overhead.mf);
  put(bits, 184, 1, overhead.rdi);
  put(bits, 192, 8, previous_bip);
  put(bits, 200, 16, crc_range(bits, 160, 199));
  const psx::RateMessage& message = overhead.message;
  put(bits, 216, 1, message.valid);
  put(bits, 224, 8, message.change);
  put(bits, 232, 8, message.tag);
  put(bits, 240, 11, message.rate);
  put(bits, 251, 11, message.phase);
  put(bits, 262, 16, message.swap_mf);
  put(bits, 278, 5, message.swap_block);
  put(bits, 296, 16, crc_range(bits, 216, 295));
  const psx::SnapshotEntry* entries[2] = {&overhead.snap_a, &overhead.snap_b};
  for (int e = 0; e < 2; ++e) {
    int first = 312 + 32 * e;
    put(bits, first, 8, entries[e]->tag);
    put(bits, first + 8, 11, entries[e]->rate);
    put(bits, first + 19, 11, entries[e]->phase);
  }
  put(bits, 376, 16, crc_range(bits, 312, 375));
  for (int k = 0; k < psx::kSlotsPerBlock; ++k)
    for (int byte = 0; byte < psx::kContainerBytes; ++byte)
      put(bits, 848 + 1024 * k + 8 * byte, 8, slots[k][byte]);
  scramble(bits);
  return bits;
}

// Word w carries block bits 80w to 80w+79, bit 80w+m in word bit 79-m.
Bits bits_of_words(const psx::BlockWords& words) {
  Bits bits(psx::kBlockBits, 0);
  for (int w = 0; w < psx::kWordsPerBlock; ++w) {
    uint32_t sv[3];
    psx::word_to_sv(words[w], sv);
    for (int m = 0; m < 80; ++m) {
      int word_bit = 79 - m;
      bits[80 * w + m] = static_cast<int>((sv[word_bit / 32] >> (word_bit % 32)) & 1);
    }
  }
  return bits;
}

void flip(psx::BlockWords& words, int block_bit) {
  psx::Word80& word = words[block_bit / 80];
  int word_bit = 79 - block_bit % 80;
  word.set_bit(word_bit, !word.bit(word_bit));
}

int first_difference(const Bits& a, const Bits& b, int first, int last) {
  for (int i = first; i <= last; ++i)
    if (a[i] != b[i]) return i;
  return -1;
}

// HEADER
void header_tests() {
  uint16_t crc = 0xFFFF;
  for (char c : std::string("123456789")) crc = psx::crc16_update(crc, static_cast<uint8_t>(c), 8);
  uint16_t check_value = planted("formats") ? 0x29B0 : 0x29B1;
  check(crc == check_value, "crc16 check value over 123456789", "model " + hex(crc));

  uint16_t own = 0xFFFF;
  for (char c : std::string("123456789"))
    for (int i = 7; i >= 0; --i) own = crc_step(own, (static_cast<uint8_t>(c) >> i) & 1);
  check(own == 0x29B1, "reference crc16 check value", hex(own));

  uint64_t value = 0x9E3779B97F4Aull;
  int mismatches = 0;
  for (int i = 0; i < 2000; ++i) {
    value = (value * 6364136223846793005ull + 1442695040888963407ull) & 0xFFFFFFFFFFFFull;
    if (psx::crc16_48(value) != crc_value(value, 48)) ++mismatches;
  }
  check(mismatches == 0, "crc16 over 48 bits against bit-serial reference",
        std::to_string(mismatches) + " of 2000 differ");

  // hand-packed header bits 63:16 from the container table
  struct Example {
    Header header;
    uint64_t bits;
    const char* name;
  };
  Example examples[] = {
      {Header{0x5A, 0x1234, 120, true, false, 1, 0, 0}, 0x5A1234F12000ull, "first full container"},
      {Header{0x03, 0xFFFF, 78, false, true, 1, 0, 0}, 0x03FFFF9CA000ull, "last container of 1518"},
      {Header{0xFF, 0x0000, 64, true, true, 1, 0, 0}, 0xFF000081A000ull, "single container"},
      {Header{}, 0x000000000000ull, "idle"},
  };
  for (const Example& example : examples) {
    uint64_t packed = psx::header_pack(example.header);
    check(packed == example.bits << 16, std::string("header pack, ") + example.name,
          "model " + hex(packed) + " expected " + hex(example.bits << 16));
    uint64_t sealed = psx::header_seal((example.bits << 16) | (0x1FFFull << 16));
    uint64_t expected = (example.bits << 16) | crc_value(example.bits, 48);
    check(sealed == expected, std::string("header seal clears reserved and sets hcs, ") + example.name,
          "model " + hex(sealed) + " expected " + hex(expected));
    check(psx::header_good(expected) && !psx::header_good(expected ^ (1ull << 40)),
          std::string("header hcs check, ") + example.name);
    Header back = psx::header_unpack(expected);
    check(back.tag == example.header.tag && back.seq == example.header.seq &&
              back.len == example.header.len && back.sof == example.header.sof &&
              back.eof == example.header.eof && back.type == example.header.type &&
              back.hcs == crc_value(example.bits, 48),
          std::string("header unpack, ") + example.name);
  }

  Container idle = psx::idle_container();
  bool zero = true;
  for (int i = 8; i < psx::kContainerBytes; ++i) zero = zero && idle[i] == 0;
  uint64_t idle_word = psx::container_header(idle);
  check(zero && idle_word == crc_value(0, 48), "idle container", "header " + hex(idle_word));
}

// FRAMES TO CONTAINERS
void frame_tests() {
  for (int length : {64, 120, 121, 1518, 1522}) {
    psx::Frame frame(static_cast<size_t>(length));
    for (int i = 0; i < length; ++i) frame[i] = static_cast<uint8_t>(i * 7 + 3);
    uint16_t seq = 0xFFFE;
    std::vector<Container> containers = psx::segment_frame(frame, 0x21, seq);

    int count = (length + 119) / 120;
    std::string name = "frame of " + std::to_string(length) + " bytes";
    check(static_cast<int>(containers.size()) == count && psx::frame_containers(length) == count,
          name + ": container count " + std::to_string(count),
          "model " + std::to_string(containers.size()));
    check(seq == static_cast<uint16_t>(0xFFFE + count), name + ": sequence advances by the count");

    std::string wrong;
    for (int k = 0; k < static_cast<int>(containers.size()); ++k) {
      const Container& container = containers[k];
      uint64_t word = psx::container_header(container);
      Header header = psx::header_unpack(word);
      int len = k + 1 < count ? 120 : length - 120 * (count - 1);
      if (header.tag != 0x21) wrong += " tag";
      if (header.seq != static_cast<uint16_t>(0xFFFE + k)) wrong += " seq";
      if (header.len != len) wrong += " len " + std::to_string(header.len);
      if (header.sof != (k == 0)) wrong += " sof";
      if (header.eof != (k == count - 1)) wrong += " eof";
      if (header.type != 1 || header.reserved != 0) wrong += " type";
      if (!psx::header_good(word)) wrong += " hcs";
      for (int j = 0; j < 120; ++j) {
        int expected = j < len ? frame[120 * k + j] : 0;
        if (container[8 + j] != expected) {
          wrong += " byte " + std::to_string(j);
          break;
        }
      }
      if (!wrong.empty()) {
        wrong = "container " + std::to_string(k) + ":" + wrong;
        break;
      }
    }
    check(wrong.empty(), name + ": len, sof, eof, seq, payload and padding", wrong);
  }

  // byte i in beat i/32 at bits [255 - 8*(i%32) -: 8], words[0] bits 31:0
  Container container{};
  for (int i = 0; i < psx::kContainerBytes; ++i) container[i] = static_cast<uint8_t>(i ^ 0xA5);
  int misplaced = 0;
  Container back{};
  for (int beat = 0; beat < 4; ++beat) {
    uint32_t words[8];
    psx::container_to_beat(container, beat, words);
    for (int j = 0; j < 32; ++j) {
      int low = 255 - 8 * j - 7;
      int byte = static_cast<int>((words[low / 32] >> (low % 32)) & 0xFF);
      if (byte != container[32 * beat + j]) ++misplaced;
    }
    psx::container_from_beat(back, beat, words);
  }
  check(misplaced == 0 && back == container, "container bytes on the 256-bit beats",
        std::to_string(misplaced) + " bytes misplaced");
}

// LINE FRAME
psx::BlockSlots test_slots(int seed) {
  psx::BlockSlots slots;
  for (int k = 0; k < psx::kSlotsPerBlock; ++k)
    for (int i = 0; i < psx::kContainerBytes; ++i)
      slots[k][i] = static_cast<uint8_t>(k * 31 + i * 17 + seed);
  return slots;
}

void line_tests() {
  psx::Overhead first;
  first.block = 5;
  first.mf = 0xBEEF;
  first.rdi = true;
  first.message = psx::RateMessage{true, 0x42, 0x17, 1000, 777, 0xBEF0, 23};
  first.snap_a = psx::SnapshotEntry{10, 5, 1151};
  first.snap_b = psx::SnapshotEntry{11, 1152, 0};
  psx::Overhead second = first;
  second.block = 6;
  second.rdi = false;
  second.message.valid = false;

  psx::LineEncoder encoder;
  encoder.reset();
  psx::BlockWords words_one, words_two;
  psx::BlockSlots slots_one = test_slots(1), slots_two = test_slots(2);
  encoder.encode(first, slots_one, words_one);
  encoder.encode(second, slots_two, words_two);
  Bits sent_one = bits_of_words(words_one);
  Bits sent_two = bits_of_words(words_two);

  Bits own_one = build_block(first, slots_one, 0);
  Bits own_two = build_block(second, slots_two, bip8(own_one));

  // FAW PER LANE
  int bad_lanes = 0;
  for (int lane = 0; lane < 5; ++lane) {
    uint32_t pattern = 0;
    for (int w = 0; w < 2; ++w) {
      uint32_t sv[3];
      psx::word_to_sv(words_one[w], sv);
      for (int k = 0; k < 16; ++k) {
        int word_bit = 79 - lane - 5 * k;
        pattern = (pattern << 1) | ((sv[word_bit / 32] >> (word_bit % 32)) & 1);
      }
    }
    if (pattern != faw(lane)) ++bad_lanes;
  }
  check(bad_lanes == 0, "frame alignment word on every lane", std::to_string(bad_lanes) + " lanes wrong");

  // FIELDS, CRCS AND SCRAMBLER
  Bits plain = sent_one;
  scramble(plain);
  struct Field {
    int first, size;
    const char* name;
  };
  Field fields[] = {{160, 8, "block"},        {168, 16, "multiframe"}, {184, 1, "RDI"},
                    {192, 8, "BIP-8"},        {200, 16, "OH CRC"},     {216, 1, "message valid"},
                    {224, 8, "change"},       {232, 8, "message tag"}, {240, 11, "rate"},
                    {251, 11, "phase"},       {262, 16, "swap mf"},    {278, 5, "swap block"},
                    {296, 16, "message CRC"}, {312, 30, "snapshot A"}, {344, 30, "snapshot B"},
                    {376, 16, "snapshot CRC"}};
  Bits own_plain = own_one;
  scramble(own_plain);
  std::string wrong;
  for (const Field& field : fields)
    if (get(plain, field.first, field.size) != get(own_plain, field.first, field.size))
      wrong += std::string(" ") + field.name;
  check(wrong.empty(), "overhead fields and the three CRC-16 fields", "differ:" + wrong);

  int oh = first_difference(sent_one, own_one, 160, 847);
  int slot_bits = first_difference(sent_one, own_one, 848, psx::kBlockBits - 1);
  check(oh < 0, "scrambled overhead against bit-serial PRBS15", "first bad bit " + std::to_string(oh));
  check(slot_bits < 0, "scrambled slots against bit-serial PRBS15",
        "first bad bit " + std::to_string(slot_bits));

  // BIP-8
  Bits plain_two = sent_two;
  scramble(plain_two);
  check(get(plain, 192, 8) == 0, "BIP-8 of the first block after reset is zero");
  uint64_t bip = get(plain_two, 192, 8);
  check(bip == bip8(sent_one), "BIP-8 over the scrambled previous block",
        "model " + hex(bip) + " expected " + hex(bip8(sent_one)));
  check(first_difference(sent_two, own_two, 0, psx::kBlockBits - 1) < 0, "second block bit for bit");

  // DECODER
  psx::LineDecoder decoder;
  decoder.reset();
  psx::DecodedBlock decoded = decoder.decode(words_one);
  const psx::Overhead& got = decoded.overhead;
  check(decoded.faw_good && decoded.overhead_crc_good && decoded.message_crc_good &&
            decoded.snapshot_crc_good && !decoded.bip_checked && got.block == 5 && got.mf == 0xBEEF &&
            got.rdi && got.message.change == 0x42 && got.message.rate == 1000 &&
            got.message.phase == 777 && got.message.swap_mf == 0xBEF0 && got.message.swap_block == 23 &&
            got.snap_b.rate == 1152 && got.snap_a.phase == 1151 && decoded.slots[47] == slots_one[47],
        "decoder reads back every field and slot");
  decoded = decoder.decode(words_two);
  check(decoded.bip_checked && decoded.bip_good, "decoder BIP-8 check on the next block");

  struct Damage {
    int bit;
    const char* name;
    bool oh, message, snapshot;
  };
  Damage damages[] = {{170, "OH", false, true, true},
                      {245, "message", true, false, true},
                      {330, "snapshot", true, true, false}};
  for (const Damage& damage : damages) {
    psx::BlockWords bad = words_one;
    flip(bad, damage.bit);
    decoder.reset();
    psx::DecodedBlock result = decoder.decode(bad);
    check(result.overhead_crc_good == damage.oh && result.message_crc_good == damage.message &&
              result.snapshot_crc_good == damage.snapshot,
          std::string("one bit in the ") + damage.name + " field fails only its own CRC");
  }
  psx::BlockWords bad = words_one;
  flip(bad, 20000);
  decoder.reset();
  decoder.decode(bad);
  decoded = decoder.decode(words_two);
  check(decoded.bip_checked && !decoded.bip_good && decoded.bip_errors == 1,
        "one payload bit fails the next block's BIP-8 with one errored bit",
        "errored bits " + std::to_string(decoded.bip_errors));

  // two flips in the same bit lane of different bytes cancel, other lanes add
  bad = words_one;
  flip(bad, 20000);
  flip(bad, 20008);
  flip(bad, 30003);
  decoder.reset();
  decoder.decode(bad);
  decoded = decoder.decode(words_two);
  check(decoded.bip_errors == 1, "BIP-8 counts errored bit lanes, paired flips cancel",
        "errored bits " + std::to_string(decoded.bip_errors));
}

// FAR-END RECEIVER COUNTS
// A reserved type with a good hcs is a header drop, not an idle container.
void far_end_tests() {
  void* tx = psx_line_tx_new();
  void* rx = psx_line_rx_new();
  Header reserved{3, 1, 120, true, true, 3, 0, 0};
  Header data{4, 1, 120, true, true, 1, 0, 0};
  for (const Header& header : {reserved, data}) {
    Container container{};
    psx::container_set_header(container, psx::header_seal(psx::header_pack(header)));
    uint32_t beats[32];
    for (int b = 0; b < 4; ++b) psx::container_to_beat(container, b, beats + 8 * b);
    psx_line_tx_push_container(tx, beats);
  }
  psx_line_tx_set_message(tx, 1, 9, 4, 77, 5, 0, 2);
  std::vector<int> snapshot_rates;
  for (int w = 0; w < 3 * psx::kWordsPerBlock; ++w) {
    uint32_t sv[3];
    int start = psx_line_tx_next_word(tx, sv);
    if (psx_line_rx_push_word(rx, sv, start)) snapshot_rates.push_back(psx_line_rx_table(rx, 4, 0));
  }
  uint64_t drops = psx_line_rx_counter(rx, 5), idle = psx_line_rx_counter(rx, 6), good = psx_line_rx_counter(rx, 7);
  check(drops == 1 && good == 1 && idle == 3 * 48 - 2, "reserved container type counts as a header drop",
        "bad hcs/reserved " + std::to_string(drops) + ", idle " + std::to_string(idle) + ", data " +
            std::to_string(good));
  // the sender writes the change into its table when it prepares block 2
  check(snapshot_rates.size() == 3 && snapshot_rates[2] == 77, "swap block carries the new rate in its snapshot",
        snapshot_rates.size() == 3 ? "rate " + std::to_string(snapshot_rates[2]) : "blocks missing");
  psx_line_rx_free(rx);
  psx_line_tx_free(tx);
}

// SNAPSHOT ROTATION
void snapshot_tests() {
  void* tx = psx_line_tx_new();
  for (int tag = 0; tag < psx::kServices; ++tag) psx_line_tx_set_snapshot(tx, tag, tag * 4 + 1, (tag * 37) % 1152);

  std::vector<int> seen(psx::kServices, 0);
  std::string wrong;
  const int blocks = 130;
  for (int b = 0; b < blocks; ++b) {
    psx::BlockWords words;
    for (int w = 0; w < psx::kWordsPerBlock; ++w) {
      uint32_t sv[3];
      int start = psx_line_tx_next_word(tx, sv);
      if ((w == 0) != (start == 1) && wrong.empty()) wrong = "block start flag at word " + std::to_string(w);
      words[w] = psx::word_from_sv(sv);
    }
    Bits bits = bits_of_words(words);
    scramble(bits);
    int block = static_cast<int>(get(bits, 160, 8));
    int mf = static_cast<int>(get(bits, 168, 16));
    if ((block != b % 24 || mf != b / 24) && wrong.empty())
      wrong = "block " + std::to_string(b) + " numbered " + std::to_string(mf) + "/" + std::to_string(block);
    int row = (24 * mf + block) % 128;
    for (int e = 0; e < 2; ++e) {
      int first = 312 + 32 * e;
      int tag = static_cast<int>(get(bits, first, 8));
      int rate = static_cast<int>(get(bits, first + 8, 11));
      int phase = static_cast<int>(get(bits, first + 19, 11));
      int want = 2 * row + e;
      if ((tag != want || rate != want * 4 + 1 || phase != (want * 37) % 1152) && wrong.empty())
        wrong = "block " + std::to_string(b) + " entry " + std::to_string(e) + " tag " + std::to_string(tag) +
                " expected " + std::to_string(want);
      if (b < 128) ++seen[tag & 0xFF];
    }
    if (get(bits, 376, 16) != crc_range(bits, 312, 375) && wrong.empty())
      wrong = "snapshot CRC of block " + std::to_string(b);
  }
  psx_line_tx_free(tx);
  check(wrong.empty(), "snapshot carries tags 2r and 2r+1, r = (24m + j) mod 128", wrong);
  int missing = 0;
  for (int count : seen) missing += count != 1;
  check(missing == 0, "every tag passes exactly once in 128 blocks", std::to_string(missing) + " tags off");

  // Only the message needs a known position, so a good snapshot is written before.
  psx::RateReceiver receiver;
  receiver.reset();
  psx::DecodedBlock block;
  block.faw_good = true;
  block.overhead_crc_good = false;
  block.snapshot_crc_good = true;
  block.overhead.snap_a = psx::SnapshotEntry{7, 99, 3};
  block.overhead.snap_b = psx::SnapshotEntry{8, 100, 4};
  receiver.block(block);
  check(receiver.entry(7).rate == 99 && receiver.entry(8).rate == 100,
        "good snapshot enters the receive table before the position is known",
        "tag 7 rate " + std::to_string(receiver.entry(7).rate));
}

// RATE-CHANGE RECEIVER
psx::DecodedBlock rx_block(int mf, int block, bool oh_good = true) {
  psx::DecodedBlock out;
  out.faw_good = true;
  out.overhead_crc_good = oh_good;
  out.overhead.mf = static_cast<uint16_t>(mf);
  out.overhead.block = static_cast<uint8_t>(block);
  return out;
}

psx::DecodedBlock rx_message(int mf, int block, int number, int tag, int rate, int swap_mf, int swap_block,
                             bool oh_good = true) {
  psx::DecodedBlock out = rx_block(mf, block, oh_good);
  out.message_crc_good = true;
  out.overhead.message = psx::RateMessage{true, static_cast<uint8_t>(number), static_cast<uint8_t>(tag),
                                          static_cast<uint16_t>(rate), 0, static_cast<uint16_t>(swap_mf),
                                          static_cast<uint8_t>(swap_block)};
  return out;
}

void receiver_tests() {
  psx::RateReceiver rx;
  rx.reset();

  // pending until the swap point, then applied
  rx.block(rx_message(10, 0, 1, 3, 50, 10, 5));
  bool pending = rx.change_pending() && rx.entry(3).rate == 0;
  for (int b = 1; b < 5; ++b) rx.block(rx_message(10, b, 1, 3, 50, 10, 5));
  bool before = rx.entry(3).rate == 0;
  rx.block(rx_message(10, 5, 1, 3, 50, 10, 5));
  check(pending && before && rx.entry(3).rate == 50 && !rx.change_pending(),
        "received change is pending until its swap block and applied there");

  // same number again is not a new change
  rx.block(rx_message(10, 6, 1, 3, 99, 10, 7));
  rx.block(rx_message(10, 7, 1, 3, 99, 10, 7));
  check(rx.entry(3).rate == 50, "message with the last accepted number is ignored",
        "rate " + std::to_string(rx.entry(3).rate));

  // a new number applies the pending change first
  rx.block(rx_message(10, 8, 2, 4, 60, 10, 20));
  rx.block(rx_message(10, 9, 3, 5, 70, 11, 0));
  check(rx.entry(4).rate == 60 && rx.entry(5).rate == 0 && rx.change_pending(),
        "new change number applies the pending change at once");

  // bad OH CRC advances the position by one block
  rx.block(rx_block(0x1234, 17, false));
  check(rx.position().mf == 10 && rx.position().block == 10, "bad OH CRC advances the position by one block",
        std::to_string(rx.position().mf) + "/" + std::to_string(rx.position().block));

  // swap point already passed
  rx.block(rx_message(10, 11, 4, 6, 80, 9, 0));
  check(rx.entry(6).rate == 80 && rx.entry(5).rate == 70, "change whose swap has passed is applied at once");

  // wrapping multiframe numbers
  psx::RateReceiver wrap;
  wrap.reset();
  wrap.block(rx_message(0xFFFF, 22, 1, 7, 33, 0, 1));
  wrap.block(rx_block(0xFFFF, 23));
  wrap.block(rx_block(0, 0));
  bool held = wrap.entry(7).rate == 0;
  wrap.block(rx_block(0, 1));
  check(held && wrap.entry(7).rate == 33 && psx::position_later({0, 0}, {0xFFFF, 23}) &&
            !psx::position_later({0x8001, 0}, {0, 0}),
        "swap across the multiframe wrap, signed 16-bit comparison");

  // after lock loss the message waits for a good OH CRC
  wrap.lock_lost();
  wrap.block(rx_message(3, 0, 2, 8, 44, 0, 0, false));
  bool ignored = wrap.entry(8).rate == 0 && !wrap.position_known();
  wrap.block(rx_message(3, 1, 2, 8, 44, 0, 0));
  check(ignored && wrap.entry(8).rate == 44, "message ignored while the position is unknown, accepted after");
}

// TRACE RECORDS
std::vector<std::vector<uint32_t>> stream_words(const psx::Model& model, psx::TraceStream stream) {
  std::vector<std::vector<uint32_t>> out;
  for (const psx::TraceRecord& record : model.trace())
    if (record.stream == stream) out.push_back(record.words);
  return out;
}

std::vector<uint32_t> split(uint64_t value) {
  return {static_cast<uint32_t>(value >> 32), static_cast<uint32_t>(value)};
}

uint64_t header_record(int dir, int port, int slot, uint64_t cycle, const Header& header, bool good) {
  return static_cast<uint64_t>(dir) << 62 | static_cast<uint64_t>(port) << 61 | static_cast<uint64_t>(slot) << 50 |
         (cycle & 0xFFFF) << 34 | static_cast<uint64_t>(header.tag) << 26 | static_cast<uint64_t>(header.seq) << 10 |
         static_cast<uint64_t>(header.len) << 3 | static_cast<uint64_t>(header.sof) << 2 |
         static_cast<uint64_t>(header.eof) << 1 | static_cast<uint64_t>(good);
}

std::vector<uint32_t> stamp(uint64_t cycle) {
  return {0x80000000u | static_cast<uint32_t>((cycle >> 32) & 0xFFFF), static_cast<uint32_t>(cycle)};
}

void trace_record_tests() {
  psx::Config config;
  config.xconnect[1][9] = psx::CrossConnect{true, false, 2, 9, 26, 13};
  config.trace_port = 1;
  config.trace_direction = 1;
  config.trace_tag = 9;
  config.services[0][12].rate = 1152;
  config.xconnect[1][12] = psx::CrossConnect{true, true, 0, 12, 26, 13};
  psx::Model model(config);

  Header header{9, 0x1234, 120, true, false, 1, 0, 0};
  Container container{};
  psx::container_set_header(container, psx::header_seal(psx::header_pack(header)));
  for (int i = 8; i < psx::kContainerBytes; ++i) container[i] = static_cast<uint8_t>(i * 3);
  Container damaged = container;
  damaged[2] ^= 0x01;  // seq bit 0
  Header damaged_header = header;
  damaged_header.seq ^= 0x0001;

  const uint64_t first = 70000, second = 70010, third = 2 * 65536 + 5;
  model.lrx_container(first, 1, container, 777);
  model.lrx_bad_hcs(second, 1, damaged, -1);
  model.lrx_container(third, 1, container, 5);

  std::vector<std::vector<uint32_t>> want = {
      stamp(first), split(header_record(1, 1, 777, first, header, true)),
      split(header_record(1, 1, 2047, second, damaged_header, false)), stamp(third),
      split(header_record(1, 1, 5, third, header, true))};
  std::vector<std::vector<uint32_t>> got = stream_words(model, psx::TraceStream::Header);
  check(got == want, "header records, unknown slot, bad hcs and a timestamp per 65,536-cycle span",
        std::to_string(got.size()) + " records, first " +
            (got.empty() ? std::string("none") : hex(got[0][0]) + " " + hex(got[0].size() > 1 ? got[0][1] : 0)));

  std::vector<uint32_t> payload = {(0x1234u << 14) | (120u << 7) | (1u << 6)};
  for (int w = 0; w < 30; ++w) {
    int base = 8 + 4 * w;
    payload.push_back(static_cast<uint32_t>(container[base]) << 24 | static_cast<uint32_t>(container[base + 1]) << 16 |
                      static_cast<uint32_t>(container[base + 2]) << 8 | container[base + 3]);
  }
  got = stream_words(model, psx::TraceStream::Payload);
  check(got.size() == 2 && got[0] == payload && got[1] == payload,
        "payload record: leading word and container bytes 8 to 127, bad hcs not tapped",
        std::to_string(got.size()) + " records");

  // decision records, one departure and one idle slot
  Container queued = psx::segment_frame(psx::Frame(64, 1), 12, header.seq).front();
  model.lrx_container(200000, 1, queued);
  model.enq(200010, 0, 12);
  psx::SlotRequest request;
  request.slot = 5;
  request.mf = 2;
  model.slot_req(200100, 0, request);
  request.slot = 6;
  model.slot_req(200121, 0, request);
  model.finish();
  uint64_t departure = 200100 + 19, idle = 200121 + 19;
  want = {stamp(departure), {(12u << 21) | static_cast<uint32_t>(departure & 0xFFFF)},
          {(1u << 29) | static_cast<uint32_t>(idle & 0xFFFF)}};
  got = stream_words(model, psx::TraceStream::Decision);
  check(got == want, "decision records at deq_valid, departure and idle",
        std::to_string(got.size()) + " records" + (got.size() > 1 ? ", second " + hex(got[1][0]) : ""));
}

// SAME-CYCLE ORDER
// Records of one cycle go by port, and line TX ahead of line RX.
void order_tests() {
  psx::Config config;
  config.xconnect[0][9] = psx::CrossConnect{true, false, 2, 9, 26, 13};
  config.xconnect[1][9] = psx::CrossConnect{true, false, 3, 9, 26, 13};
  psx::Model model(config);
  Header header{9, 1, 10, true, true, 1, 0, 0};
  Container container{};
  psx::container_set_header(container, psx::header_seal(psx::header_pack(header)));
  model.lrx_container(500, 1, container, 1);
  model.lrx_container(500, 0, container, 2);
  std::vector<int> slots;
  for (const psx::TraceRecord& record : model.trace())
    if (record.stream == psx::TraceStream::Header && !(record.words[0] >> 31))
      slots.push_back(static_cast<int>((record.words[0] >> 18) & 0x7FF));
  check(slots == std::vector<int>{2, 1}, "records of one cycle in port order");
}

// TRIGGER AND POST-TRIGGER DEPTH
void trigger_tests() {
  psx::Config config;
  config.xconnect[1][9] = psx::CrossConnect{true, false, 2, 9, 26, 13};
  config.xconnect[1][10] = psx::CrossConnect{true, false, 3, 10, 26, 13};
  psx::Model model(config);
  psx::TriggerConfig trigger;
  trigger.on_gap = true;
  trigger.post_cycles = 100;
  model.set_trigger(trigger);

  auto receive = [&](uint64_t cycle, int tag, int seq, bool eof) {
    Header header{static_cast<uint8_t>(tag), static_cast<uint16_t>(seq), 10, true, eof, 1, 0, 0};
    Container container{};
    psx::container_set_header(container, psx::header_seal(psx::header_pack(header)));
    model.lrx_container(cycle, 1, container, 3);
  };
  receive(1000, 9, 5, true);   // first of tag 9
  receive(1010, 10, 7, true);  // first of tag 10, no gap yet
  receive(1020, 9, 6, true);   // in order
  receive(1030, 9, 8, true);   // gap, fires
  receive(1130, 10, 8, true);  // at trigger plus depth, kept
  receive(1131, 10, 9, true);  // past the depth, not written

  std::vector<uint64_t> cycles;
  for (const psx::TraceRecord& record : model.trace())
    if (record.stream == psx::TraceStream::Header && !(record.words[0] >> 31)) cycles.push_back(record.cycle);
  check(model.trace_triggered() && cycles == std::vector<uint64_t>{1000, 1010, 1020, 1030, 1130},
        "gap trigger fires on the first gap, capture ends at the post-trigger depth",
        std::to_string(cycles.size()) + " records");
}

}  // namespace

void formats() {
  std::printf("# FORMATS\n");
  header_tests();
  frame_tests();
  line_tests();
  snapshot_tests();
  far_end_tests();
  receiver_tests();
  trace_record_tests();
  order_tests();
  trigger_tests();
}

}  // namespace bench
