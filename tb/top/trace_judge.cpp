#include <algorithm>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "psx_host.h"
#include "psx_trace.h"
#include "tb_harness.h"

namespace tb {

extern psx::host::Provisioning& provisioning_of();

namespace {

using psx::TraceStream;
using psx::host::RegisterAccess;
using psx::host::TraceEntry;

constexpr TraceStream kStreams[] = {TraceStream::Header, TraceStream::Decision, TraceStream::Payload};
constexpr uint64_t kMicro = 1000000;  // ps
constexpr double kCorePeriodNs = 20.0;
constexpr double kSdramPeriodNs = 8.0;

// SDRAM model command codes
constexpr int kCommandActive = 2;
constexpr int kCommandRead = 3;
constexpr int kCommandWrite = 4;
constexpr int kCommandPrecharge = 5;
constexpr int kCommandRefresh = 6;

// ---------------------------------------------------------------------------
// CASES
// ---------------------------------------------------------------------------

// A flow that sends nothing until some time after the traffic start, keyed
// by client VLAN or far-end tag
struct Hold {
  int source = 0;
  int key = 0;
  uint64_t until_ps = 0;
};

struct Settings {
  bool on = false;
  psx::TriggerConfig trigger;
  uint64_t start_ps = 10 * kMicro;          // capture start after the traffic start
  uint64_t stop_limit_ps = 3000 * kMicro;   // the capture must have stopped by then
  uint32_t depth[3] = {2048, 1024, 992};    // words read back per stream
  std::vector<Hold> holds;
  int skip_port = -1;                       // far end that skips one seq
  int skip_tag = 0;
  uint64_t skip_ps = 0;
  bool live = false;                        // traffic runs through every readout
  uint64_t live_ps = 0;                     // readout while capturing
  uint32_t live_depth = 0;
  bool overflow_expected = false;
  bool bandwidth = false;
  bool taps_only = false;                   // no access to the store, ports judged alone
};

Settings settings;

// ---------------------------------------------------------------------------
// SESSION
// ---------------------------------------------------------------------------

enum class Phase { Waiting, Capturing, Reading, Done };

struct Readout {
  psx::host::ReadoutPlan plan;
  std::vector<uint32_t> words;
};

struct Session {
  Phase phase = Phase::Waiting;
  std::string failure;
  bool stop_queued = false;
  bool traffic_ended = false;

  // host side times
  uint64_t started_ps = 0;
  uint64_t armed_ps = 0;
  uint64_t stopped_ps = 0;
  uint64_t snapshot_ps = 0;
  uint64_t done_ps = 0;

  // registers read after the stop, and by the readout during the capture
  std::map<uint16_t, uint32_t> registers;
  Readout readout[3];
  bool live_queued = false;
  bool live_done = false;
  std::map<uint16_t, uint32_t> live_registers;
  Readout live[3];

  // block 0x8 as written on the register bus
  std::map<int, uint32_t> written;
  bool start_seen = false;
  uint64_t start_cycle = 0;
  uint64_t origin = 0;

  // model records at its close
  bool model_seen = false;
  std::vector<psx::TraceRecord> model_trace;
  bool model_triggered = false;
  uint64_t model_trigger_cycle = 0;

  // SDRAM model commands from the arm to the counter reads
  std::map<int, uint64_t> commands;

  // words on the trace ports of the subsystem from the start write on
  std::vector<uint32_t> port_words[3];

  // receive slot of every far-end data container, by port, tag and seq
  std::map<uint64_t, int> far_slots;
};

Session session;

uint64_t far_key(int port, const psx::Container& container) {
  psx::Header header = psx::header_unpack(psx::container_header(container));
  return (static_cast<uint64_t>(port) << 24) | (static_cast<uint64_t>(header.tag) << 16) | header.seq;
}

void fail_session(const std::string& why) {
  if (session.phase == Phase::Done) return;
  session.failure = why;
  session.phase = Phase::Done;
  session.done_ps = now_ps;
  std::printf("%.3f us: trace session ended: %s\n", now_ps / 1e6, why.c_str());
}

HostRequest request_of(const RegisterAccess& access) {
  HostRequest request;
  request.address = access.address;
  request.data = access.data;
  request.mask = access.mask;
  request.note = access.note;
  switch (access.kind) {
    case RegisterAccess::Write: request.kind = HostRequest::Write; break;
    case RegisterAccess::Poll: request.kind = HostRequest::Poll; break;
    case RegisterAccess::FixedRead: request.kind = HostRequest::FixedRead; break;
  }
  return request;
}

// Any refused access ends the session
std::function<void(const std::vector<uint32_t>&, int)> expect_ok(
    const std::string& note, std::function<void(const std::vector<uint32_t>&)> then = nullptr) {
  return [note, then](const std::vector<uint32_t>& words, int status) {
    if (status != 0) {
      fail_session(note + " answered with status " + std::to_string(status));
      return;
    }
    if (then) then(words);
  };
}

// READOUT
// Registers first, then the words behind each pointer
const uint16_t kSnapshot[] = {
    psx::host::kTraceStatus,      psx::host::kTraceTrigEnable,  psx::host::kTracePostCycles,
    psx::host::kTraceTapSelect,   psx::host::kTraceTrigTimeLo,  psx::host::kTraceTrigTimeHi,
    psx::host::kTraceOverflows,   psx::host::kTraceHdrRecords,  psx::host::kTraceDecRecords,
    psx::host::kTracePayRecords,  psx::host::kStoreStatus,      psx::host::kStorePointer,
    psx::host::kStorePointer + 1, psx::host::kStorePointer + 2, psx::host::kStoreDropped,
    psx::host::kStoreDropped + 1, psx::host::kStoreDropped + 2, psx::host::kStoreWriteWords,
    psx::host::kStoreBusyCycles,  psx::host::kStoreArmedCycles};
constexpr size_t kBlockRegisters = 10;  // the block 0x8 registers lead the list

void queue_readout(std::map<uint16_t, uint32_t>& registers, Readout* streams, const uint32_t* depth,
                   const char* what, std::function<void()> finished) {
  std::vector<HostRequest> requests;
  for (int s = 0; s < 3; ++s) {
    psx::host::RingPointer pointer = psx::host::ring_pointer(registers[psx::host::kStorePointer + s]);
    Readout& readout = streams[s];
    readout.plan = psx::host::plan_readout(kStreams[s], pointer, depth[s]);
    std::printf("%.3f us: %s readout of the %s stream, %u words behind pointer 0x%06X%s\n", now_ps / 1e6, what,
                psx::host::stream_name(kStreams[s]), readout.plan.words, pointer.offset,
                pointer.wrapped ? " (wrapped)" : "");
    for (const RegisterAccess& access : psx::host::readout_accesses(readout.plan)) {
      HostRequest request = request_of(access);
      if (access.kind == RegisterAccess::FixedRead)
        request.done = expect_ok("READ_DATA", [&readout](const std::vector<uint32_t>& words) {
          readout.words.insert(readout.words.end(), words.begin(), words.end());
        });
      else
        request.done = expect_ok(access.note);
      requests.push_back(request);
    }
  }
  HostRequest last;
  last.kind = HostRequest::Read;
  last.address = psx::host::kStoreStatus;
  last.note = "after the readout";
  last.done = expect_ok(last.note, [finished](const std::vector<uint32_t>&) { finished(); });
  requests.push_back(last);
  host_queue(requests);
}

void queue_reads(const uint16_t* addresses, size_t count, std::map<uint16_t, uint32_t>& into,
                 std::function<void()> finished) {
  std::vector<HostRequest> requests;
  for (size_t i = 0; i < count; ++i) {
    HostRequest request;
    request.kind = HostRequest::Read;
    request.address = addresses[i];
    request.note = "trace register";
    uint16_t address = addresses[i];
    bool final = i + 1 == count;
    char note[32];
    std::snprintf(note, sizeof note, "read of 0x%04X", address);
    request.done = expect_ok(note, [&into, address, final, finished](const std::vector<uint32_t>& words) {
      into[address] = words.empty() ? 0 : words[0];
      if (final) finished();
    });
    requests.push_back(request);
  }
  host_queue(requests);
}

void end_traffic() {
  if (session.traffic_ended) return;
  session.traffic_ended = true;
  options.traffic_stop_ps = std::min(options.traffic_stop_ps, now_ps);
  std::printf("%.3f us: traffic ends\n", now_ps / 1e6);
}

bool store_access(const RegisterAccess& access) { return (access.address & 0xFF00) == 0xF200; }

void finish_session() {
  session.phase = Phase::Done;
  session.done_ps = now_ps;
  std::printf("%.3f us: trace readout done\n", now_ps / 1e6);
}

// CLOSE
// The session ends with a disable. The status that ends the wait for the
// store to be written out must show writing disabled.
void queue_close() {
  HostRequest disable;
  disable.kind = HostRequest::Write;
  disable.address = psx::host::kStoreControl;
  disable.data = psx::host::kStoreDisable;
  disable.note = "trace store writing disabled at the close";
  disable.done = expect_ok(disable.note);
  HostRequest idle;
  idle.kind = HostRequest::Poll;
  idle.address = psx::host::kStoreStatus;
  idle.data = psx::host::kStoreIdle;
  idle.mask = psx::host::kStoreIdle;
  idle.note = "trace store written out at the close";
  idle.done = expect_ok(idle.note, [](const std::vector<uint32_t>& words) {
    uint32_t status = words.empty() ? 0 : words[0];
    check(!words.empty() && !(status & psx::host::kStoreWriting),
          "trace STORE_STATUS 0x%X: writing still enabled after the disable", status);
    finish_session();
  });
  host_queue({disable, idle});
}

void queue_stop() {
  session.stop_queued = true;
  std::vector<HostRequest> requests;
  for (const RegisterAccess& access : psx::host::trace_stop_polls())
    requests.push_back(request_of(access));
  requests[0].done = expect_ok("trace STATUS poll", [](const std::vector<uint32_t>&) {
    session.stopped_ps = now_ps;
    std::printf("%.3f us: trace capture stopped\n", now_ps / 1e6);
    if (!settings.live) end_traffic();
    if (!settings.taps_only) return;
    session.snapshot_ps = now_ps;
    queue_reads(kSnapshot, kBlockRegisters, session.registers, finish_session);
  });
  if (settings.taps_only) requests.pop_back();
  else requests[1].done = expect_ok("STORE_STATUS poll", [](const std::vector<uint32_t>&) {
    session.snapshot_ps = now_ps;
    queue_reads(kSnapshot, sizeof kSnapshot / sizeof kSnapshot[0], session.registers, []() {
      session.phase = Phase::Reading;
      queue_readout(session.registers, session.readout, settings.depth, "stopped", queue_close);
    });
  });
  host_queue(requests);
}

void queue_start() {
  psx::host::TraceSetup setup = psx::host::trace_setup(provisioning_of(), settings.trigger);
  std::vector<HostRequest> requests;
  for (const RegisterAccess& access : psx::host::trace_start_accesses(setup)) {
    if (settings.taps_only && store_access(access)) continue;
    HostRequest request = request_of(access);
    request.done = expect_ok(access.note);
    if (access.address == psx::host::kStoreControl)
      request.done = expect_ok(access.note, [](const std::vector<uint32_t>&) { session.armed_ps = now_ps; });
    if (access.address == psx::host::kTraceControl && access.data == psx::host::kTraceStart)
      request.done = expect_ok(access.note, [](const std::vector<uint32_t>&) { session.started_ps = now_ps; });
    requests.push_back(request);
  }
  host_queue(requests);
  session.phase = Phase::Capturing;
  std::printf("%.3f us: trace start queued\n", now_ps / 1e6);
}

// ---------------------------------------------------------------------------
// JUDGING
// ---------------------------------------------------------------------------

std::vector<std::vector<uint32_t>> model_records(TraceStream stream) {
  std::vector<std::vector<uint32_t>> out;
  for (const psx::TraceRecord& record : session.model_trace)
    if (record.stream == stream) out.push_back(record.words);
  return out;
}

std::vector<uint32_t> flatten(const std::vector<std::vector<uint32_t>>& records) {
  std::vector<uint32_t> out;
  for (const auto& words : records) out.insert(out.end(), words.begin(), words.end());
  return out;
}

std::string model_text(TraceStream stream, const std::vector<uint32_t>& words) {
  psx::host::DecodedStream decoded = psx::host::decode_stream(stream, words, true);
  if (decoded.records.empty()) return "an undecodable record";
  return psx::host::describe(decoded.records.back());
}

bool trigger_match(const TraceEntry& entry, const std::vector<TraceEntry>& before) {
  const psx::TriggerConfig& trigger = settings.trigger;
  if (entry.kind == TraceEntry::Decision && !entry.idle) {
    if (trigger.on_service && entry.port == trigger.service_port && entry.service == trigger.service) return true;
    if (trigger.on_breach && entry.late > 4) return true;
  }
  if (entry.kind == TraceEntry::Header && entry.direction == 1 && entry.good) {
    if (trigger.on_tag && entry.port == trigger.tag_port && entry.tag == trigger.tag) return true;
    if (trigger.on_gap)
      for (auto earlier = before.rbegin(); earlier != before.rend(); ++earlier)
        if (earlier->kind == TraceEntry::Header && earlier->direction == 1 && earlier->good &&
            earlier->port == entry.port && earlier->tag == entry.tag)
          return ((earlier->seq + 1) & 0xFFFF) != entry.seq;
  }
  return false;
}

// Read records against the model's, both from the stop point backward
uint64_t compare_stream(TraceStream stream, const Readout& readout, std::vector<TraceEntry>& decoded_out) {
  const char* name = psx::host::stream_name(stream);
  std::vector<std::vector<uint32_t>> model = model_records(stream);
  psx::host::DecodedStream decoded = psx::host::decode_stream(stream, readout.words, readout.plan.from_start);
  for (const std::string& error : decoded.errors) check(false, "trace stream %s: %s", name, error.c_str());
  check(readout.words.size() == readout.plan.words, "trace stream %s: %zu words read of %u planned", name,
        readout.words.size(), readout.plan.words);

  uint64_t mismatches = 0;
  size_t count = decoded.records.size();
  for (size_t n = 1; n <= count; ++n) {
    const TraceEntry& entry = decoded.records[count - n];
    bool have = n <= model.size();
    bool same = have && entry.words == model[model.size() - n];
    if (same) continue;
    ++mismatches;
    check(false, "trace mismatch stream %s record %zu: read %s, model %s", name, n,
          psx::host::describe(entry).c_str(),
          have ? model_text(stream, model[model.size() - n]).c_str() : "has no record there");
  }
  if (readout.plan.from_start)
    check(count == model.size(), "trace stream %s: %zu records read from the start, the model has %zu", name, count,
          model.size());
  add_checks(count - mismatches);
  std::printf("trace %s: %zu words read%s, %zu records compared from the stop point, %llu mismatched, %u words "
              "skipped ahead of the first record, the model has %zu records\n",
              name, readout.words.size(), readout.plan.from_start ? " from the start" : "", count,
              static_cast<unsigned long long>(mismatches), decoded.skipped, model.size());
  decoded_out = decoded.records;
  return mismatches;
}

// Every word on the trace ports against the model's streams, from the start
void judge_ports(std::vector<TraceEntry>* decoded_out) {
  for (int s = 0; s < 3; ++s) {
    TraceStream stream = kStreams[s];
    const char* name = psx::host::stream_name(stream);
    std::vector<std::vector<uint32_t>> model = model_records(stream);
    psx::host::DecodedStream decoded = psx::host::decode_stream(stream, session.port_words[s], true);
    for (const std::string& error : decoded.errors) check(false, "trace port %s: %s", name, error.c_str());
    uint64_t mismatches = 0;
    size_t count = std::max(decoded.records.size(), model.size());
    for (size_t n = 0; n < count; ++n) {
      bool have_port = n < decoded.records.size();
      bool have_model = n < model.size();
      if (have_port && have_model && decoded.records[n].words == model[n]) continue;
      if (++mismatches > 5) continue;
      check(false, "trace port mismatch stream %s record %zu from the start: port %s, model %s", name, n + 1,
            have_port ? psx::host::describe(decoded.records[n]).c_str() : "has no record there",
            have_model ? model_text(stream, model[n]).c_str() : "has no record there");
    }
    if (mismatches > 5) check(false, "trace port stream %s: %llu records differ in all", name,
                              static_cast<unsigned long long>(mismatches));
    add_checks(count - std::min<uint64_t>(count, mismatches));
    std::printf("trace port %s: %zu words, %zu records, the model has %zu, %llu differ\n", name,
                session.port_words[s].size(), decoded.records.size(), model.size(),
                static_cast<unsigned long long>(mismatches));
    decoded_out[s] = decoded.records;
  }
}

void judge_counters() {
  std::map<uint16_t, uint32_t>& reg = session.registers;
  uint64_t header = 0, decision = 0, payload = 0, overflow = 0;
  uint64_t words[3] = {0, 0, 0};
  for (const psx::TraceRecord& record : session.model_trace) {
    words[static_cast<int>(record.stream)] += record.words.size();
    bool stamp = record.stream != TraceStream::Payload && (record.words[0] >> 31);
    if (stamp) continue;
    if (record.stream == TraceStream::Header) ++header;
    if (record.stream == TraceStream::Decision) ++decision;
    if (record.stream == TraceStream::Payload) ++((record.words[0] >> 30) == 1 ? overflow : payload);
  }

  // BLOCK 0x8
  struct Counter {
    uint16_t address;
    const char* name;
    uint64_t model;
  } counters[] = {{psx::host::kTraceHdrRecords, "HDR_RECORDS", header},
                  {psx::host::kTraceDecRecords, "DEC_RECORDS", decision},
                  {psx::host::kTracePayRecords, "PAY_RECORDS", payload},
                  {psx::host::kTraceOverflows, "OVERFLOWS", overflow}};
  for (const Counter& counter : counters) {
    check(reg[counter.address] == counter.model, "trace counter %s %u, model %llu", counter.name, reg[counter.address],
          static_cast<unsigned long long>(counter.model));
    std::printf("trace counter %-12s %u, model %llu\n", counter.name, reg[counter.address],
                static_cast<unsigned long long>(counter.model));
  }
  if (settings.overflow_expected)
    check(overflow > 0, "trace: the model wrote no overflow record for a service above 508 units");
  else
    check(overflow == 0, "trace: %llu overflow records where the case expects none",
          static_cast<unsigned long long>(overflow));

  uint32_t status = reg[psx::host::kTraceStatus];
  check((status & (psx::host::kTraceTriggered | psx::host::kTraceStopped)) ==
            (psx::host::kTraceTriggered | psx::host::kTraceStopped),
        "trace STATUS 0x%X after the stop, triggered and stopped expected", status);
  check(!(status & psx::host::kTraceLost), "trace STATUS 0x%X: a record was lost in the taps", status);
  check(reg[psx::host::kTracePostCycles] == settings.trigger.post_cycles, "trace POST_CYCLES reads %u, written %u",
        reg[psx::host::kTracePostCycles], settings.trigger.post_cycles);
  const psx::Config& config = provisioning_of().config;
  uint32_t tap = config.trace_port < 0 ? 0
                                       : (static_cast<uint32_t>(config.trace_tag) | (config.trace_port ? 1u << 8 : 0u) |
                                          (config.trace_direction ? 1u << 9 : 0u) | (1u << 16));
  check(session.written[psx::host::kTraceTapSelect] == tap && reg[psx::host::kTraceTapSelect] == tap,
        "trace TAP_SELECT written 0x%X, read 0x%X, the model's tap is 0x%X",
        session.written[psx::host::kTraceTapSelect], reg[psx::host::kTraceTapSelect], tap);

  if (settings.taps_only) return;

  // STORE
  uint32_t store = reg[psx::host::kStoreStatus];
  check((store & (psx::host::kStoreInitialized | psx::host::kStoreIdle)) ==
            (psx::host::kStoreInitialized | psx::host::kStoreIdle),
        "trace STORE_STATUS 0x%X after the stop", store);
  uint64_t total = 0;
  for (int s = 0; s < 3; ++s) {
    const char* name = psx::host::stream_name(kStreams[s]);
    psx::host::Region region = psx::host::trace_region(kStreams[s]);
    psx::host::RingPointer pointer = psx::host::ring_pointer(reg[psx::host::kStorePointer + s]);
    check(pointer.offset == words[s] % region.size && pointer.wrapped == (words[s] >= region.size),
          "trace %s pointer 0x%08X, the model wrote %llu words", name, reg[psx::host::kStorePointer + s],
          static_cast<unsigned long long>(words[s]));
    check(reg[psx::host::kStoreDropped + s] == 0, "trace %s DROPPED %u", name, reg[psx::host::kStoreDropped + s]);
    std::printf("trace store %-8s pointer 0x%08X, dropped %u, model words %llu\n", name,
                reg[psx::host::kStorePointer + s], reg[psx::host::kStoreDropped + s],
                static_cast<unsigned long long>(words[s]));
    total += words[s];
  }
  check(reg[psx::host::kStoreWriteWords] == total, "trace WRITE_WORDS %u, the model wrote %llu words",
        reg[psx::host::kStoreWriteWords], static_cast<unsigned long long>(total));

  // Writing is enabled only from the arm to the end of the capture
  check(sdram_statistics.words_written == total, "trace: the SDRAM model took %llu words in the run, the model "
        "wrote %llu", static_cast<unsigned long long>(sdram_statistics.words_written),
        static_cast<unsigned long long>(total));
  std::printf("trace SDRAM model totals of the run: %llu words written, %llu read, %llu busy of %llu ready "
              "cycles\n",
              static_cast<unsigned long long>(sdram_statistics.words_written),
              static_cast<unsigned long long>(sdram_statistics.words_read),
              static_cast<unsigned long long>(sdram_statistics.busy_cycles),
              static_cast<unsigned long long>(sdram_statistics.ready_cycles));
}

void judge_trigger(const std::vector<TraceEntry>* read) {
  std::map<uint16_t, uint32_t>& reg = session.registers;
  uint64_t trig_time = (static_cast<uint64_t>(reg[psx::host::kTraceTrigTimeHi] & 0xFFFF) << 32) |
                       reg[psx::host::kTraceTrigTimeLo];

  // Records ahead of the first timestamp read lie within one span of the
  // end of the depth, so their time follows from its low 16 bits
  uint64_t end = trig_time + settings.trigger.post_cycles;
  std::vector<TraceEntry> decoded[2] = {read[0], read[1]};
  for (std::vector<TraceEntry>& records : decoded)
    for (TraceEntry& entry : records)
      if (!entry.time_known && entry.kind != TraceEntry::Timestamp) {
        entry.time = end - ((end - entry.time) & 0xFFFF);
        entry.time_known = true;
      }

  uint64_t model_time = session.model_trigger_cycle - session.origin;
  check(session.model_triggered, "trace: the model never triggered");
  check(session.model_triggered && trig_time == model_time, "trace TRIG_TIME %llu, model %llu",
        static_cast<unsigned long long>(trig_time), static_cast<unsigned long long>(model_time));
  std::printf("trace trigger: TRIG_TIME %llu, model %llu (%.3f us after the capture start)\n",
              static_cast<unsigned long long>(trig_time), static_cast<unsigned long long>(model_time),
              (session.model_trigger_cycle - session.start_cycle) * kCorePeriodNs / 1000.0);

  // The record that fired, wherever the readout reached it
  bool reached = false, found = false;
  std::string fired;
  for (int s = 0; s < 2; ++s) {
    const std::vector<TraceEntry>& records = decoded[s];
    for (size_t i = 0; i < records.size(); ++i) {
      const TraceEntry& entry = records[i];
      if (!entry.time_known || entry.kind == TraceEntry::Timestamp) continue;
      if (entry.time <= trig_time) reached = true;
      if (entry.time != trig_time) continue;
      std::vector<TraceEntry> before(records.begin(), records.begin() + i);
      if (trigger_match(entry, before)) {
        found = true;
        fired = psx::host::describe(entry);
      }
    }
  }
  if (reached) {
    check(found, "trace: no record read at TRIG_TIME %llu matches the enabled trigger",
          static_cast<unsigned long long>(trig_time));
    if (found) std::printf("trace trigger record: %s\n", fired.c_str());
  } else {
    std::printf("trace trigger record: before the records read, judged by TRIG_TIME and the model only\n");
  }

  // POST-TRIGGER DEPTH
  // Each port decides every 20.48 cycles, so the last decision lies within
  // 21 cycles of the end of the depth.
  uint64_t last = 0;
  bool any = false;
  for (int s = 0; s < 2; ++s)
    for (const TraceEntry& entry : decoded[s])
      if (entry.time_known && entry.kind != TraceEntry::Timestamp) {
        check(entry.time <= end, "trace: %s record at %llu, after the trigger plus the depth %llu",
              psx::host::stream_name(kStreams[s]), static_cast<unsigned long long>(entry.time),
              static_cast<unsigned long long>(end));
        if (s == 1) {
          last = std::max(last, entry.time);
          any = true;
        }
      }
  check(any && last + 21 >= end, "trace: last decision at %llu, the depth ends at %llu",
        static_cast<unsigned long long>(last), static_cast<unsigned long long>(end));
  if (any)
    std::printf("trace post-trigger depth: %u cycles set, last decision %lld cycles after the trigger\n",
                settings.trigger.post_cycles, static_cast<long long>(last - trig_time));
}

// Words behind a pointer read during the capture against the model's words
// at the same ring positions
void judge_live() {
  if (!settings.live) return;
  check(session.live_done, "trace: the readout during the capture did not finish");
  if (!session.live_done) return;
  for (int s = 0; s < 3; ++s) {
    const char* name = psx::host::stream_name(kStreams[s]);
    std::vector<uint32_t> model = flatten(model_records(kStreams[s]));
    psx::host::RingPointer pointer =
        psx::host::ring_pointer(session.live_registers[psx::host::kStorePointer + s]);
    const Readout& readout = session.live[s];
    uint64_t first = pointer.offset - readout.plan.words;
    uint64_t wrong = 0;
    for (size_t i = 0; i < readout.words.size(); ++i) {
      bool same = first + i < model.size() && readout.words[i] == model[first + i];
      if (same) continue;
      if (++wrong <= 3)
        check(false, "trace mismatch stream %s word %llu read during the capture: 0x%08X, model 0x%08X", name,
              static_cast<unsigned long long>(first + i), readout.words[i],
              first + i < model.size() ? model[first + i] : 0);
    }
    check(readout.words.size() == readout.plan.words, "trace stream %s: %zu words read during the capture of %u",
          name, readout.words.size(), readout.plan.words);
    add_checks(readout.words.size() - wrong);
    std::printf("trace %s during the capture: pointer 0x%06X, %zu words behind it read, %llu differ from the "
                "model\n",
                name, pointer.offset, readout.words.size(), static_cast<unsigned long long>(wrong));
  }
}

void report_bandwidth() {
  std::map<uint16_t, uint32_t>& reg = session.registers;
  double words = reg[psx::host::kStoreWriteWords];
  double busy = reg[psx::host::kStoreBusyCycles];
  double armed = reg[psx::host::kStoreArmedCycles];
  double capture_ns = (session.model_trigger_cycle + settings.trigger.post_cycles - session.start_cycle) *
                      kCorePeriodNs;
  check(armed > 0 && busy > 0, "trace: BUSY_CYCLES %.0f and ARMED_CYCLES %.0f", busy, armed);
  if (armed <= 0 || busy <= 0) return;
  std::printf("trace store: %.0f words, %.0f busy of %.0f armed cycles, efficiency %.3f, %.3f words per busy "
              "cycle, %.3f Gb/s over the armed time, %.3f Gb/s over the capture (%.1f us)\n",
              words, busy, armed, busy / armed, words / busy, words * 32.0 / (armed * kSdramPeriodNs),
              words * 32.0 / capture_ns, capture_ns / 1000.0);
  std::map<int, uint64_t>& commands = session.commands;
  double model_busy = 0;
  for (const auto& [command, count] : commands) model_busy += static_cast<double>(count);
  double window_ns = static_cast<double>(session.snapshot_ps - session.armed_ps) / 1000.0;
  double writes = static_cast<double>(commands[kCommandWrite]);
  std::printf("trace SDRAM model from the arm answer to the stop (%.1f us): %llu WRITE, %llu READ, %llu ACTIVE, "
              "%llu PRECHARGE, %llu REFRESH, efficiency %.3f, %.3f words per busy cycle, %.3f Gb/s\n",
              window_ns / 1000.0, static_cast<unsigned long long>(commands[kCommandWrite]),
              static_cast<unsigned long long>(commands[kCommandRead]),
              static_cast<unsigned long long>(commands[kCommandActive]),
              static_cast<unsigned long long>(commands[kCommandPrecharge]),
              static_cast<unsigned long long>(commands[kCommandRefresh]),
              model_busy / (window_ns / kSdramPeriodNs), model_busy > 0 ? writes / model_busy : 0.0,
              writes * 32.0 / window_ns);
  check(commands[kCommandRefresh] >= 3, "trace: %llu refreshes in the capture",
        static_cast<unsigned long long>(commands[kCommandRefresh]));
}

}  // namespace

// ---------------------------------------------------------------------------
// HARNESS ENTRY POINTS
// ---------------------------------------------------------------------------

bool trace_configure(const std::string& name) {
  Settings& s = settings;
  psx::TriggerConfig& trigger = s.trigger;
  if (name == "trace_ci") {
    trigger.on_service = true;
    trigger.service_port = 1;
    trigger.service = 19;
    trigger.post_cycles = 1000;
    s.holds.push_back({3, 103, 50 * kMicro});
    s.depth[0] = 256;
    s.depth[1] = 128;
    s.depth[2] = 124;
  } else if (name == "trace_service" || name == "trace_live") {
    trigger.on_service = true;
    trigger.service_port = 1;
    trigger.service = 19;
    trigger.post_cycles = 2500;
    s.holds.push_back({3, 103, (name == "trace_live" ? 200 : 80) * kMicro});
    if (name == "trace_live") {
      s.live = true;
      s.live_ps = 100 * kMicro;
      s.live_depth = 512;
      s.depth[0] = 1024;
      s.depth[1] = 512;
      s.depth[2] = 496;
    }
  } else if (name == "trace_tag") {
    trigger.on_tag = true;
    trigger.tag_port = 0;
    trigger.tag = 66;
    trigger.post_cycles = 2500;
    s.holds.push_back({8, 66, 80 * kMicro});
  } else if (name == "trace_gap") {
    trigger.on_gap = true;
    trigger.post_cycles = 2500;
    s.skip_port = 0;
    s.skip_tag = 64;
    s.skip_ps = 80 * kMicro;
  } else if (name == "trace_breach") {
    // Eight services cross in the same slot once all are backlogged
    trigger.on_breach = true;
    trigger.post_cycles = 2500;
    for (int c = 0; c < 4; ++c) s.holds.push_back({c, 100 + c, 80 * kMicro});
    options.client_load = 0.6;
    options.client_lossy = true;
  } else if (name == "trace_overflow") {
    trigger.on_service = true;
    trigger.service_port = 1;
    trigger.service = 17;
    trigger.post_cycles = 2500;
    s.holds.push_back({1, 101, 200 * kMicro});
    s.depth[2] = 2480;
    s.overflow_expected = true;
    options.min_frame = 64;
    options.max_frame = 64;
    options.client_load = 1.0;
    options.client_lossy = true;
  } else if (name == "trace_full") {
    // Full load for 1.1 ms of capture, then the service of client 1 fires
    trigger.on_service = true;
    trigger.service_port = 1;
    trigger.service = 17;
    trigger.post_cycles = 2500;
    s.holds.push_back({1, 101, 1060 * kMicro});
    s.stop_limit_ps = 1500 * kMicro;
    s.bandwidth = true;
    options.profile = "full";
    options.min_frame = 64;
    options.max_frame = 1518;
    options.client_load = 1.0;
    options.client_lossy = true;
    options.client_stalls = false;
    options.fcs_error_permille = 0;
    options.far_rate = 280;
    options.wall_limit_s = 14400.0;
  } else {
    return false;
  }
  s.on = true;
  s.taps_only = options.trace_taps_only;
  options.outages.clear();
  options.traffic_ps = 20000 * kMicro;
  if (options.plant == "trace") std::printf("planted: one word of the header readout is altered before judging\n");
  return true;
}

void trace_poll(uint64_t now) {
  if (!settings.on || options.traffic_start_ps == UINT64_MAX) return;
  uint64_t since = now > options.traffic_start_ps ? now - options.traffic_start_ps : 0;

  if (session.phase == Phase::Waiting && since >= settings.start_ps) queue_start();
  if (session.phase == Phase::Capturing && !session.stop_queued) {
    if (!settings.live || settings.taps_only) {
      queue_stop();
    } else if (!session.live_queued && since >= settings.live_ps) {
      session.live_queued = true;
      uint16_t pointers[] = {psx::host::kStorePointer, psx::host::kStorePointer + 1, psx::host::kStorePointer + 2};
      queue_reads(pointers, 3, session.live_registers, []() {
        uint32_t depth[3] = {settings.live_depth, settings.live_depth, settings.live_depth};
        queue_readout(session.live_registers, session.live, depth, "running", []() {
          session.live_done = true;
          queue_stop();
        });
      });
    }
  }
  if (session.phase == Phase::Capturing && since > settings.stop_limit_ps)
    fail_session("the capture did not stop within " + std::to_string(settings.stop_limit_ps / kMicro) +
                 " us of the traffic start");

  // The run lasts until the readout is done
  if (session.phase != Phase::Done) {
    options.end_ps = std::max(options.end_ps, now + 100 * kMicro);
    return;
  }
  end_traffic();
  options.end_ps = std::max(options.traffic_stop_ps + options.drain_ps, session.done_ps + 20 * kMicro);
}

// Settings apply from the cycle after their write. The model takes the
// trigger with every setting write, because a decision can reach it a few
// cycles after the start although its cycle lies after the start.
void trace_reg_write(uint64_t cycle, int address, uint32_t value) {
  if ((address >> 12) != 0x8) return;
  session.written[address] = value;
  psx::TriggerConfig trigger;
  uint32_t enable = session.written[psx::host::kTraceTrigEnable];
  uint32_t service = session.written[psx::host::kTraceTrigService];
  uint32_t tag = session.written[psx::host::kTraceTrigTag];
  trigger.on_service = enable & 1;
  trigger.on_tag = (enable >> 1) & 1;
  trigger.on_gap = (enable >> 2) & 1;
  trigger.on_breach = (enable >> 3) & 1;
  trigger.service = service & 0xFF;
  trigger.service_port = (service >> 8) & 1;
  trigger.tag = tag & 0xFF;
  trigger.tag_port = (tag >> 8) & 1;
  trigger.post_cycles = session.written[psx::host::kTracePostCycles];
  if (address != psx::host::kTraceControl) {
    judge_post_host(cycle + 1, [=](psx::Model& model) { model.set_trigger(trigger); });
    return;
  }
  if (!(value & psx::host::kTraceStart)) return;
  session.start_seen = true;
  session.start_cycle = cycle + 1;
  session.origin = judge_release_cycle();
  uint64_t start = session.start_cycle;
  uint64_t origin = session.origin;
  judge_post_host(start, [=](psx::Model& model) {
    model.set_trigger(trigger);
    model.trace_start(start, origin);
  });
  std::printf("%.3f us: trace start written in cycle %llu, %llu cycles after rst_n\n", now_ps / 1e6,
              static_cast<unsigned long long>(cycle), static_cast<unsigned long long>(cycle - origin));
}

void trace_model_closed(const psx::Model& model) {
  if (!settings.on || !session.start_seen) return;
  session.model_seen = true;
  session.model_trace = model.trace();
  session.model_triggered = model.trace_triggered();
  session.model_trigger_cycle = model.trace_trigger_cycle();
}

bool trace_flow_held(int source, int key, uint64_t now) {
  if (options.traffic_start_ps == UINT64_MAX) return false;
  for (const Hold& hold : settings.holds)
    if (hold.source == source && hold.key == key && now < options.traffic_start_ps + hold.until_ps) return true;
  return false;
}

bool trace_skip_seq(int port, int tag, uint64_t now) {
  static bool skipped = false;
  if (skipped || port != settings.skip_port || tag != settings.skip_tag) return false;
  if (now < options.traffic_start_ps + settings.skip_ps) return false;
  skipped = true;
  std::printf("%.3f us: far end %d skips one seq on tag %d\n", now / 1e6, port, tag);
  return true;
}

void trace_far_container(int port, const psx::Container& container, int slot) {
  psx::Header header = psx::header_unpack(psx::container_header(container));
  if (header.type != psx::kTypeData) return;
  session.far_slots[far_key(port, container)] = slot;
}

int trace_far_slot(int port, const psx::Container& container) {
  auto found = session.far_slots.find(far_key(port, container));
  if (found == session.far_slots.end()) return -1;
  int slot = found->second;
  session.far_slots.erase(found);
  return slot;
}

void trace_port_word(uint64_t cycle, int stream, uint64_t data) {
  if (!session.start_seen || cycle <= session.start_cycle - 1) return;
  std::vector<uint32_t>& words = session.port_words[stream];
  if (stream == 0) words.push_back(static_cast<uint32_t>(data >> 32));
  words.push_back(static_cast<uint32_t>(data));
}

void trace_sdram_command(int command, uint64_t) {
  if (!session.armed_ps || session.snapshot_ps) return;
  ++session.commands[command];
}

void trace_judge_finish() {
  if (!settings.on) return;
  static const char* phases[] = {"waiting for its start", "capturing", "reading back", "done"};
  check(session.phase == Phase::Done && session.failure.empty(), "trace: session %s",
        session.failure.empty() ? (std::string("ended while ") + phases[static_cast<int>(session.phase)]).c_str()
                                : session.failure.c_str());
  check(session.start_seen, "trace: no start written to block 0x8");
  check(session.model_seen, "trace: the model closed before the start, or never");
  if (session.phase != Phase::Done || !session.failure.empty() || !session.model_seen) return;

  if (options.plant == "trace") {
    std::vector<uint32_t>& words = session.readout[0].words;
    if (words.size() > 8) {
      words[words.size() - 7] ^= 1u << 10;
      std::printf("planted a trace mismatch in header word %zu of %zu\n", words.size() - 7, words.size());
    }
  }

  // One fault for each register and port check at once
  if (options.plant == "trace_checks") {
    std::map<uint16_t, uint32_t>& reg = session.registers;
    reg[psx::host::kTraceHdrRecords] += 1;
    reg[psx::host::kTraceTrigTimeLo] += 1;
    reg[psx::host::kTracePostCycles] += 1;
    reg[psx::host::kTraceStatus] |= psx::host::kTraceLost;
    reg[psx::host::kStorePointer] += 2;
    reg[psx::host::kStoreDropped + 1] = 1;
    reg[psx::host::kStoreWriteWords] += 1;
    sdram_statistics.words_written += 1;
    if (!session.port_words[1].empty()) session.port_words[1].back() ^= 1u << 21;
    std::printf("planted faults in nine trace registers, totals and port words\n");
  }

  judge_counters();
  std::vector<TraceEntry> ports[3];
  judge_ports(ports);
  if (settings.taps_only) {
    std::printf("trace: the store is left out (+trace_taps_only), the ports are judged alone\n");
    judge_trigger(ports);
  } else {
    std::vector<TraceEntry> decoded[3];
    for (int s = 0; s < 3; ++s) compare_stream(kStreams[s], session.readout[s], decoded[s]);
    judge_trigger(decoded);
    judge_live();
    if (settings.bandwidth) report_bandwidth();
  }
  std::printf("trace session: started %.3f us, stopped %.3f us, readout done %.3f us\n",
              session.started_ps / 1e6, session.stopped_ps / 1e6, session.done_ps / 1e6);
}

}  // namespace tb

extern "C" void tb_mon_trace(long long cycle, int stream, long long data) {
  tb::trace_port_word(static_cast<uint64_t>(cycle), stream, static_cast<uint64_t>(data));
}
