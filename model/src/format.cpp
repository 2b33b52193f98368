#include "psx_model.h"

#include <algorithm>

namespace psx {

// CRC

uint16_t crc16_update(uint16_t crc, uint64_t value, int bits) {
  for (int i = bits - 1; i >= 0; --i) {
    bool feedback = ((crc >> 15) & 1) ^ ((value >> i) & 1);
    crc = static_cast<uint16_t>(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

uint16_t crc16_48(uint64_t value) { return crc16_update(0xFFFF, value & 0xFFFFFFFFFFFFull, 48); }

// HEADER

uint64_t header_pack(const Header& header) {
  uint64_t word = 0;
  word |= static_cast<uint64_t>(header.tag) << 56;
  word |= static_cast<uint64_t>(header.seq) << 40;
  word |= static_cast<uint64_t>(header.len & 0x7F) << 33;
  word |= static_cast<uint64_t>(header.sof) << 32;
  word |= static_cast<uint64_t>(header.eof) << 31;
  word |= static_cast<uint64_t>(header.type & 3) << 29;
  word |= static_cast<uint64_t>(header.reserved & 0x1FFF) << 16;
  word |= header.hcs;
  return word;
}

Header header_unpack(uint64_t word) {
  Header header;
  header.tag = static_cast<uint8_t>(word >> 56);
  header.seq = static_cast<uint16_t>(word >> 40);
  header.len = static_cast<uint8_t>((word >> 33) & 0x7F);
  header.sof = (word >> 32) & 1;
  header.eof = (word >> 31) & 1;
  header.type = static_cast<uint8_t>((word >> 29) & 3);
  header.reserved = static_cast<uint16_t>((word >> 16) & 0x1FFF);
  header.hcs = static_cast<uint16_t>(word);
  return header;
}

uint64_t header_seal(uint64_t word) {
  word &= ~((0x1FFFull << 16) | 0xFFFFull);
  return word | crc16_48(word >> 16);
}

bool header_good(uint64_t word) { return static_cast<uint16_t>(word) == crc16_48(word >> 16); }

// CONTAINERS

uint64_t container_header(const Container& container) {
  uint64_t word = 0;
  for (int i = 0; i < kHeaderBytes; ++i) word = (word << 8) | container[i];
  return word;
}

void container_set_header(Container& container, uint64_t word) {
  for (int i = 0; i < kHeaderBytes; ++i)
    container[i] = static_cast<uint8_t>(word >> (56 - 8 * i));
}

Container idle_container() {
  Container container{};
  Header header;
  header.type = kTypeIdle;
  container_set_header(container, header_seal(header_pack(header)));
  return container;
}

int frame_containers(size_t length) {
  return static_cast<int>((length + kPayloadBytes - 1) / kPayloadBytes);
}

std::vector<Container> segment_frame(const Frame& frame, uint8_t tag, uint16_t& seq) {
  std::vector<Container> out;
  int count = frame_containers(frame.size());
  for (int k = 0; k < count; ++k) {
    Container container{};
    size_t start = static_cast<size_t>(k) * kPayloadBytes;
    size_t used = std::min<size_t>(kPayloadBytes, frame.size() - start);
    Header header;
    header.tag = tag;
    header.seq = seq++;
    header.len = static_cast<uint8_t>(used);
    header.sof = k == 0;
    header.eof = k == count - 1;
    header.type = kTypeData;
    container_set_header(container, header_seal(header_pack(header)));
    for (size_t i = 0; i < used; ++i) container[kHeaderBytes + i] = frame[start + i];
    out.push_back(container);
  }
  return out;
}

// BEATS

void container_to_beat(const Container& container, int beat, uint32_t words[8]) {
  for (int w = 0; w < 8; ++w) {
    int base = beat * 32 + (7 - w) * 4;
    words[w] = (static_cast<uint32_t>(container[base]) << 24) |
               (static_cast<uint32_t>(container[base + 1]) << 16) |
               (static_cast<uint32_t>(container[base + 2]) << 8) | container[base + 3];
  }
}

void container_from_beat(Container& container, int beat, const uint32_t words[8]) {
  for (int w = 0; w < 8; ++w) {
    int base = beat * 32 + (7 - w) * 4;
    container[base] = static_cast<uint8_t>(words[w] >> 24);
    container[base + 1] = static_cast<uint8_t>(words[w] >> 16);
    container[base + 2] = static_cast<uint8_t>(words[w] >> 8);
    container[base + 3] = static_cast<uint8_t>(words[w]);
  }
}

const char* loss_cause_name(LossCause cause) {
  static const char* names[] = {"unclassified", "policed",     "admission_refused",
                                "sram1_refused", "sram1_overflow", "no_cross_connect",
                                "bad_hcs",      "sequence_gap", "broken_frame",
                                "flushed",      "length_error", "orphan"};
  int index = static_cast<int>(cause);
  return index < static_cast<int>(LossCause::Count) ? names[index] : "unknown";
}

}  // namespace psx

// C ENTRY POINTS

extern "C" uint16_t psx_crc16_48(uint64_t value) { return psx::crc16_48(value); }
extern "C" uint64_t psx_header_seal(uint64_t word) { return psx::header_seal(word); }
extern "C" int psx_header_good(uint64_t word) { return psx::header_good(word) ? 1 : 0; }
