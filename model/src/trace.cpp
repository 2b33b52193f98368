#include <algorithm>

#include "model_state.h"
#include "rules.h"

namespace psx {

namespace {

constexpr uint32_t kUnknownSlot = 0x7FF;

}  // namespace

void Model::State::trace_fire(uint64_t cycle) {
  if (triggered) return;
  triggered = true;
  trigger_cycle = cycle;
}

// Writes a full timestamp ahead of the first record of each 2^16-cycle span.
void Model::State::trace_emit(uint64_t cycle, TraceStream stream, std::vector<uint32_t> words) {
  if (triggered && cycle > trigger_cycle + trigger.post_cycles) return;
  int index = static_cast<int>(stream);
  StreamTime& time = stream_time[index];
  uint64_t high = cycle >> rules::kTimeShortBits;
  if (stream != TraceStream::Payload && (!time.started || time.high != high)) {
    time.started = true;
    time.high = high;
    TraceRecord stamp;
    stamp.stream = stream;
    stamp.cycle = cycle;
    uint64_t full = cycle & 0xFFFFFFFFFFFFull;
    stamp.words = {0x80000000u | static_cast<uint32_t>(full >> 32), static_cast<uint32_t>(full)};
    trace.push_back(stamp);
  }
  TraceRecord record;
  record.stream = stream;
  record.cycle = cycle;
  record.words = std::move(words);
  trace.push_back(std::move(record));
}

void Model::State::trace_header(uint64_t cycle, int line, int direction, int slot,
                                const Container& container) {
  uint64_t word = container_header(container);
  Header header = header_unpack(word);
  bool good = header_good(word);
  if (good && header.type == kTypeIdle) return;

  // HEADER RECORD
  uint64_t record = 0;
  record |= static_cast<uint64_t>(direction & 1) << 62;
  record |= static_cast<uint64_t>(line & 1) << 61;
  record |= static_cast<uint64_t>(slot < 0 ? kUnknownSlot : static_cast<uint32_t>(slot)) << 50;
  record |= (cycle & 0xFFFF) << 34;
  record |= static_cast<uint64_t>(header.tag) << 26;
  record |= static_cast<uint64_t>(header.seq) << 10;
  record |= static_cast<uint64_t>(header.len & 0x7F) << 3;
  record |= static_cast<uint64_t>(header.sof) << 2;
  record |= static_cast<uint64_t>(header.eof) << 1;
  record |= static_cast<uint64_t>(good);
  trace_emit(cycle, TraceStream::Header,
             {static_cast<uint32_t>(record >> 32), static_cast<uint32_t>(record)});
  if (!good) return;

  // RECEIVE TRIGGERS
  if (direction == 1) {
    if (!rx_seq_init) {
      for (auto& port : rx_last_seq) port.fill(-1);
      rx_seq_init = true;
    }
    int& last = rx_last_seq[line][header.tag];
    if (trigger.on_gap && last >= 0 && header.seq != static_cast<uint16_t>(last + 1))
      trace_fire(cycle);
    last = header.seq;
    if (trigger.on_tag && trigger.tag_port == line && trigger.tag == header.tag) trace_fire(cycle);
  }

  // PAYLOAD TAP
  if (config.trace_port != line || config.trace_direction != direction ||
      config.trace_tag != header.tag)
    return;
  uint64_t ticks = ticks_before(line, cycle + 1);
  if (ticks > payload_tap.last_tick) {
    int64_t add = static_cast<int64_t>(rules::kTracePayloadUnits) *
                  static_cast<int64_t>(ticks - payload_tap.last_tick);
    payload_tap.tokens = std::min(rules::kTracePayloadDepth, payload_tap.tokens + add);
    payload_tap.last_tick = ticks;
  }
  uint32_t first = (static_cast<uint32_t>(header.seq) << 14) |
                   (static_cast<uint32_t>(header.len & 0x7F) << 7) |
                   (static_cast<uint32_t>(header.sof) << 6) | (static_cast<uint32_t>(header.eof) << 5);
  if (payload_tap.tokens < kUnitsPerLine) {
    trace_emit(cycle, TraceStream::Payload, {0x40000000u | first});
    return;
  }
  payload_tap.tokens -= kUnitsPerLine;
  std::vector<uint32_t> words{first};
  for (int w = 0; w < kPayloadBytes / 4; ++w) {
    int base = kHeaderBytes + 4 * w;
    words.push_back((static_cast<uint32_t>(container[base]) << 24) |
                    (static_cast<uint32_t>(container[base + 1]) << 16) |
                    (static_cast<uint32_t>(container[base + 2]) << 8) | container[base + 3]);
  }
  trace_emit(cycle, TraceStream::Payload, std::move(words));
}

void Model::State::trace_decision(uint64_t cycle, int line, const Decision& decision, bool swap,
                                  bool step) {
  uint32_t record = 0;
  record |= static_cast<uint32_t>(line & 1) << 30;
  record |= static_cast<uint32_t>(decision.idle) << 29;
  if (!decision.idle) {
    record |= static_cast<uint32_t>(decision.service & 0xFF) << 21;
    record |= static_cast<uint32_t>(std::min(decision.lateness, 7)) << 18;
  }
  record |= static_cast<uint32_t>(swap) << 17;
  record |= static_cast<uint32_t>(step) << 16;
  record |= static_cast<uint32_t>(cycle & 0xFFFF);
  trace_emit(cycle, TraceStream::Decision, {record});

  if (decision.idle) return;
  if (trigger.on_breach && decision.lateness > rules::kLatenessBound) trace_fire(cycle);
  if (trigger.on_service && trigger.service_port == line && trigger.service == decision.service)
    trace_fire(cycle);
}

}  // namespace psx
