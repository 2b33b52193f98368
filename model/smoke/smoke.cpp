#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "psx_host.h"
#include "psx_model.h"

using namespace psx;

namespace {

int passed = 0;
int failed = 0;

void expect(bool good, const std::string& what) {
  if (good) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", what.c_str());
  }
}

// CRC AND HEADER
void smoke_header() {
  uint16_t crc = 0xFFFF;
  for (const char* p = "123456789"; *p; ++p) crc = crc16_update(crc, static_cast<uint8_t>(*p), 8);
  expect(crc == 0x29B1, "CRC-16 check value");

  Header header;
  header.tag = 0xA5;
  header.seq = 0x1234;
  header.len = 120;
  header.sof = true;
  header.type = kTypeData;
  uint64_t word = header_seal(header_pack(header));
  expect(header_good(word), "sealed header good");
  expect(!header_good(word ^ (1ull << 40)), "flipped seq bit caught");
  Header back = header_unpack(word);
  expect(back.tag == 0xA5 && back.seq == 0x1234 && back.len == 120 && back.sof && !back.eof,
         "header round trip");
  expect(header_good(container_header(idle_container())), "idle container hcs");
}

// SEGMENTER
void smoke_segment() {
  Frame frame(1518);
  for (size_t i = 0; i < frame.size(); ++i) frame[i] = static_cast<uint8_t>(i);
  uint16_t seq = 0xFFFE;
  std::vector<Container> containers = segment_frame(frame, 7, seq);
  expect(containers.size() == 13, "1518 bytes in 13 containers");
  Header first = header_unpack(container_header(containers.front()));
  Header last = header_unpack(container_header(containers.back()));
  expect(first.sof && !first.eof && first.len == 120 && first.seq == 0xFFFE, "first container");
  expect(last.eof && !last.sof && last.len == 78 && last.seq == 10, "last container");
  expect(containers.back()[8 + 78] == 0 && containers.back()[8 + 77] == frame[1517], "padding");

  uint32_t words[8];
  Container copy{};
  for (int b = 0; b < 4; ++b) {
    container_to_beat(containers[3], b, words);
    container_from_beat(copy, b, words);
  }
  expect(copy == containers[3], "beat round trip");
  container_to_beat(containers[0], 0, words);
  expect(words[7] >> 24 == containers[0][0], "byte 0 in beat 0 bits 255:248");
}

// LINE FRAME
void smoke_line() {
  LineEncoder encoder;
  LineDecoder decoder;
  BlockWords words;
  for (int j = 0; j < 3; ++j) {
    Overhead overhead;
    overhead.block = static_cast<uint8_t>(j);
    overhead.mf = 0x1234;
    overhead.message.valid = true;
    overhead.message.tag = 9;
    overhead.message.rate = 1000;
    overhead.message.swap_block = 23;
    overhead.snap_a = SnapshotEntry{4, 77, 1151};
    BlockSlots slots;
    for (int k = 0; k < kSlotsPerBlock; ++k) {
      slots[k] = idle_container();
      slots[k][100] = static_cast<uint8_t>(k + j);
    }
    encoder.encode(overhead, slots, words);
    if (j == 2) words[300].bytes[4] ^= 0x10;
    DecodedBlock block = decoder.decode(words);
    expect(block.faw_good && block.overhead_crc_good && block.message_crc_good &&
               block.snapshot_crc_good, "block " + std::to_string(j) + " CRCs");
    expect(block.overhead.block == j && block.overhead.mf == 0x1234 &&
               block.overhead.message.rate == 1000 && block.overhead.snap_a.phase == 1151,
           "block " + std::to_string(j) + " fields");
    expect(block.bip_checked == (j > 0) && block.bip_good, "block " + std::to_string(j) + " BIP");
    bool slots_equal = true;
    for (int k = 0; k < kSlotsPerBlock; ++k)
      if (k != 22 && !(block.slots[k] == slots[k])) slots_equal = false;
    expect(slots_equal, "block " + std::to_string(j) + " slots");
  }
  BlockWords previous = words;
  previous[300].bytes[4] ^= 0x10;  // as sent
  Overhead overhead;
  overhead.block = 3;
  BlockSlots slots;
  slots.fill(idle_container());
  encoder.encode(overhead, slots, words);
  expect(!decoder.decode(words).bip_good, "BIP catches the flipped bit");

  // independent keystream and BIP, written from the format text
  std::vector<uint8_t> block;
  for (const Word80& word : words) block.insert(block.end(), word.bytes.begin(), word.bytes.end());
  uint16_t state = 0x7FFF;
  for (int i = 160; i < kBlockBits; ++i) {
    int feedback = ((state >> 14) ^ (state >> 13)) & 1;
    block[i / 8] ^= static_cast<uint8_t>(feedback << (7 - i % 8));
    state = static_cast<uint16_t>(((state << 1) | feedback) & 0x7FFF);
  }
  uint8_t bip = 0;
  for (const Word80& word : previous)
    for (int b = 0; b < 10; ++b)
      if (&word - &previous[0] >= 2) bip ^= word.bytes[b];
  expect(block[20] == 3 && block[24] == bip, "keystream and BIP field");
  expect(std::memcmp(&block[kOverheadBits / 8], slots[0].data(), kContainerBytes) == 0,
         "slot 0 after descrambling");

  // lane 0 carries word bits 79, 74, ... and starts with the FAW of lane 0
  uint32_t lane0 = 0;
  for (int w = 0; w < 2; ++w)
    for (int i = 0; i < 16; ++i) lane0 = (lane0 << 1) | words[w].bit(79 - 5 * i);
  expect(lane0 == kFawLane0, "lane 0 FAW");
}

void smoke_far_end() {
  void* tx = psx_line_tx_new();
  void* rx = psx_line_rx_new();
  uint16_t seq = 0;
  Frame frame(300, 0x5A);
  std::vector<Container> sent = segment_frame(frame, 3, seq);
  uint32_t beats[32];
  for (const Container& container : sent) {
    for (int b = 0; b < 4; ++b) container_to_beat(container, b, beats + 8 * b);
    psx_line_tx_push_container(tx, beats);
  }
  uint32_t word[3];
  int blocks = 0;
  for (int w = 0; w < 2 * kWordsPerBlock; ++w) {
    int sob = psx_line_tx_next_word(tx, word);
    blocks += psx_line_rx_push_word(rx, word, sob);
  }
  expect(blocks == 2 && psx_line_rx_overhead(rx, 0) == 1, "far end two blocks");
  bool same = true;
  for (const Container& container : sent) {
    if (!psx_line_rx_pop_container(rx, beats)) {
      same = false;
      break;
    }
    Container got{};
    for (int b = 0; b < 4; ++b) container_from_beat(got, b, beats + 8 * b);
    same = same && got == container;
  }
  expect(same && !psx_line_rx_pop_container(rx, beats), "far end containers");
  expect(psx_line_rx_counter(rx, 2) == 0 && psx_line_rx_counter(rx, 6) == 93, "far end counters");
  psx_line_tx_free(tx);
  psx_line_rx_free(rx);

  // rate change: snapshot gives the old rate, the message the new one at block 5
  tx = psx_line_tx_new();
  rx = psx_line_rx_new();
  psx_line_tx_set_snapshot(tx, 3, 10, 100);
  psx_line_tx_set_message(tx, 1, 1, 3, 20, 200, 0, 5);
  int rate_at_4 = -1;
  for (int b = 0; b < 7; ++b) {
    for (int w = 0; w < kWordsPerBlock; ++w) {
      int sob = psx_line_tx_next_word(tx, word);
      psx_line_rx_push_word(rx, word, sob);
    }
    if (b == 4) rate_at_4 = psx_line_rx_table(rx, 3, 0);
  }
  expect(rate_at_4 == 10, "receive table before the swap");
  expect(psx_line_rx_table(rx, 3, 0) == 20 && psx_line_rx_table(rx, 3, 1) == 200,
         "receive table after the swap");
  psx_line_tx_free(tx);
  psx_line_rx_free(rx);
}

// SNAPSHOT WITHOUT A POSITION
void smoke_receiver() {
  LineEncoder encoder;
  LineDecoder decoder;
  RateReceiver receiver;
  Overhead overhead;
  overhead.snap_a = SnapshotEntry{0, 5, 6};
  overhead.snap_b = SnapshotEntry{1, 7, 8};
  BlockSlots slots;
  slots.fill(idle_container());
  BlockWords words;
  encoder.encode(overhead, slots, words);
  words[2].bytes[5] ^= 0x01;  // OH CRC field
  DecodedBlock block = decoder.decode(words);
  receiver.block(block);
  expect(!block.overhead_crc_good && !receiver.position_known() && receiver.entry(0).rate == 5,
         "snapshot enters the table before the position is known");
}

// CALENDAR: four at slot 44, four at 48, A moves from 45 to 48 and 624
void smoke_calendar() {
  std::vector<host::CalendarService> services;
  for (int i = 0; i < 4; ++i) services.push_back({10 + i, 1, 1151 - 44});
  for (int i = 0; i < 4; ++i) services.push_back({30 + i, 1, 1151 - 48});
  services.push_back({20, 1, 1151 - 45});
  host::CalendarResult old_calendar = host::steady_lateness(services);
  expect(old_calendar.worst == 4, "old calendar worst " + std::to_string(old_calendar.worst));
  int phase = 1054;
  expect(host::swap_acc(2, phase, 1) == 1150, "swap accumulator");
  std::vector<host::CalendarService> after = services;
  after[8] = {20, 2, phase};
  expect(host::steady_lateness(after).worst == 4, "new calendar");
  host::CalendarResult swap = host::swap_lateness(services, 20, 2, phase, 1);
  expect(swap.worst == 5 && swap.worst_service == 33, "swap replay finds lateness 5");
}

// MODEL AGAINST THE SAME CASE
void smoke_scheduler() {
  Config config;
  for (int i = 0; i < 4; ++i) config.services[0][10 + i] = ServiceConfig{1, 1151 - 44, false, -1};
  for (int i = 0; i < 4; ++i) config.services[0][30 + i] = ServiceConfig{1, 1151 - 48, false, -1};
  config.services[0][20] = ServiceConfig{1, 1151 - 45, false, -1};
  // fill queues through line-to-line cross-connect on the other port
  Config loaded = config;
  for (int s : {10, 11, 12, 13, 20, 30, 31, 32, 33}) {
    loaded.xconnect[1][s] = CrossConnect{true, true, 0, static_cast<uint8_t>(s), 26, 13};
    loaded.services[0][s].limit = 26;
  }
  Model fed(loaded);
  uint64_t cycle = 10;
  uint16_t seq = 0;
  for (int s : {10, 11, 12, 13, 20, 20, 30, 31, 32, 33}) {
    Frame frame(100, static_cast<uint8_t>(s));
    for (const Container& container : segment_frame(frame, static_cast<uint8_t>(s), seq)) {
      LineRxVerdict verdict = fed.lrx_container(cycle, 1, container);
      expect(!verdict.dropped && verdict.qid == s, "line-to-line admitted");
      fed.enq(cycle + 5, 0, s);
      cycle += 20;
    }
  }
  std::vector<int> departures;
  std::vector<int> lateness;
  for (int t = 0; t < 60; ++t) {
    SlotRequest request;
    request.slot = t;
    if (t == 48) {
      request.swap = true;
      request.rc_service = 20;
      request.rc_rate = 2;
      request.rc_acc = 1150;
    }
    fed.slot_req(cycle, 0, request);
    fed.finish();
    cycle += 20;
  }
  const Stats& stats = fed.stats();
  expect(stats.lateness[0].maximum == 5 && stats.lateness[0].histogram[5] == 1,
         "model swap case lateness 5 once");
  expect(stats.lateness[0].decisions == 60 && stats.lateness[0].idle == 50, "model decisions");
}

// HOST LOADS
// Services are fed through a line-to-line cross-connect from the other
// port and start with empty scheduler tables, so only loads make them run.
class LoadBench {
 public:
  static constexpr uint64_t kStart = 1000;

  explicit LoadBench(const std::vector<int>& services) {
    Config config;
    config.loaded_at_start = false;
    for (int s : services)
      config.xconnect[1][s] = CrossConnect{true, true, 0, static_cast<uint8_t>(s), 26, 13};
    model_ = std::make_unique<Model>(config);
    uint64_t cycle = 10;
    for (int s : services) {
      Frame frame(6 * kPayloadBytes, static_cast<uint8_t>(s));
      uint16_t seq = 0;
      for (const Container& container : segment_frame(frame, static_cast<uint8_t>(s), seq)) {
        model_->lrx_container(cycle, 1, container);
        model_->enq(cycle + 5, 0, s);
        cycle += 1;
      }
    }
  }

  static uint64_t cycle_of(int slot) { return kStart + 20 * static_cast<uint64_t>(slot); }

  void load(uint64_t cycle, int service, int rate, int phase, bool line_to_line = false) {
    model_->sched_load(cycle, 0, service, static_cast<uint16_t>(rate), static_cast<uint16_t>(phase),
                       line_to_line);
  }

  void request(int slot, SlotRequest request = SlotRequest()) {
    request.slot = slot % kSlotsPerMf;
    request.mf = static_cast<uint16_t>(slot / kSlotsPerMf);
    model_->slot_req(cycle_of(slot), 0, request);
  }

  void step(int slot) { model_->l2l_step(cycle_of(slot) - 3, 0); }

  // departure slots of one service
  std::vector<int> departures(int service) {
    model_->finish();
    std::vector<int> slots;
    for (const TraceRecord& record : model_->trace()) {
      if (record.stream != TraceStream::Decision) continue;
      uint32_t word = record.words[0];
      if (word >> 29 & 1 || static_cast<int>(word >> 21 & 0xFF) != service) continue;
      slots.push_back(static_cast<int>((record.cycle - 19 - kStart) / 20));
    }
    return slots;
  }

 private:
  std::unique_ptr<Model> model_;
};

std::string first_slots(const std::vector<int>& slots) {
  std::string text;
  for (size_t i = 0; i < slots.size() && i < 3; ++i) text += " " + std::to_string(slots[i]);
  return text;
}

void smoke_loads() {
  const int mf = kSlotsPerMf;
  const int slots = 2 * mf + 8;

  // three entries pending at once, one of them rewritten
  LoadBench table({5, 40, 200});
  for (int t = 0; t < slots; ++t) {
    if (t == 3) {
      table.load(LoadBench::cycle_of(t) + 2, 5, 1, 1151);
      table.load(LoadBench::cycle_of(t) + 4, 40, 1, 1000);
      table.load(LoadBench::cycle_of(t) + 6, 200, 1, 1149);
      table.load(LoadBench::cycle_of(t) + 8, 40, 1, 1150);
    }
    table.request(t);
  }
  std::vector<int> got5 = table.departures(5), got40 = table.departures(40), got200 = table.departures(200);
  expect(!got5.empty() && got5[0] == mf && !got200.empty() && got200[0] == mf + 2,
         "pending entries apply together at slot 0:" + first_slots(got5) + " /" + first_slots(got200));
  expect(!got40.empty() && got40[0] == mf + 1, "rewrite of a pending entry applies its last values:" +
                                               first_slots(got40));

  // LOAD_GO in cycle d of the slot 0 request, group 2 at d = 2, group 3 at d = 4
  LoadBench race({33, 49});
  for (int t = 0; t < slots; ++t) {
    race.request(t);
    if (t == mf) {
      race.load(LoadBench::cycle_of(t) + 2, 33, 576, 576);
      race.load(LoadBench::cycle_of(t) + 4, 49, 576, 576);
    }
  }
  std::vector<int> got33 = race.departures(33), got49 = race.departures(49);
  expect(!got33.empty() && got33[0] == mf, "LOAD_GO in cycle g applies in that slot 0:" + first_slots(got33));
  expect(!got49.empty() && got49[0] == 2 * mf,
         "LOAD_GO in cycle g + 1 waits for the next slot 0:" + first_slots(got49));

  // load and swap of one service at slot 0: swap values, load flag
  LoadBench both({70, 71});
  for (int t = 0; t < slots; ++t) {
    SlotRequest request;
    if (t == 3) {
      both.load(LoadBench::cycle_of(t), 70, 100, 0, true);
      both.load(LoadBench::cycle_of(t), 71, 1, 1145);
    }
    if (t == mf) {
      request.swap = true;
      request.rc_service = 70;
      request.rc_rate = 576;
      request.rc_acc = 576;
    }
    if (t == mf + 1) both.step(t);
    both.request(t, request);
  }
  std::vector<int> got70 = both.departures(70), got71 = both.departures(71);
  expect(got70.size() >= 2 && got70[0] == mf && got70[1] == mf + 1,
         "load and swap at one slot 0 give the swap rate and the load flag:" + first_slots(got70));
  expect(!got71.empty() && got71[0] == mf + 6, "swap leaves the load of its group alone:" + first_slots(got71));

  // swap after slot 0 is replaced by the pending entry, a bad rate is refused
  LoadBench later({80, 90});
  for (int t = 0; t < 2 * mf + 110; ++t) {
    SlotRequest request;
    if (t == 60) {
      later.load(LoadBench::cycle_of(t), 80, 576, 576);
      later.load(LoadBench::cycle_of(t), 90, 1, 1148);
      later.load(LoadBench::cycle_of(t) + 1, 90, 1153, 0);
    }
    if (t == 100 || t == mf + 100) {
      request.swap = true;
      request.rc_service = static_cast<uint8_t>(t == 100 ? 80 : 90);
      request.rc_rate = 1;
      request.rc_acc = 1151;
    }
    later.request(t, request);
  }
  std::vector<int> got80 = later.departures(80), got90 = later.departures(90);
  expect(got80.size() >= 2 && got80[0] == 100 && got80[1] == mf,
         "pending entry replaces an earlier swap at slot 0:" + first_slots(got80));
  expect(!got90.empty() && got90[0] == mf + 3, "load above 1152 changes no entry:" + first_slots(got90));
  expect(got90.size() >= 3 && got90[1] == mf + 100 && got90[2] == 2 * mf + 100,
         "an applied entry is not applied again:" + first_slots(got90));
}

// POLICER DEPTH AND ENQUEUE WINDOW
void smoke_rules() {
  Config config;
  config.services[0][0] = ServiceConfig{1152, 0, false, 0};
  config.services[0][17] = ServiceConfig{1152, 0, false, 0};
  config.services[1][5] = ServiceConfig{10, 0, false, 0};
  config.clients[0].vlan[0] = ClassEntry{true, 1, 5};
  Model model(config);
  Frame frame(1518, 0);
  int passed_frames = 0;
  for (int i = 0; i < 3; ++i) {
    ClientVerdict verdict = model.cli_rx_frame(100 + 10 * i, 0, frame);
    if (verdict.policed) continue;
    ++passed_frames;
    bool ok = model.adm_request(105 + 10 * i, 0, verdict.qid, verdict.count);
    model.adm_answer(107 + 10 * i, 0, ok);
  }
  expect(passed_frames == 2, "policer passes exactly two largest frames");

  // enqueue in the request cycle: group 0 misses it, group 1 takes it
  config.clients[0].vlan[0] = ClassEntry{true, 0, 0};
  config.clients[0].vlan[1] = ClassEntry{true, 0, 17};
  Model window(config);
  Frame tagged(64, 0);
  tagged[12] = 0x81;
  tagged[15] = 1;
  for (const Frame& item : {frame, tagged}) {
    ClientVerdict verdict = window.cli_rx_frame(10, 0, item);
    window.adm_answer(14, 0, window.adm_request(12, 0, verdict.qid, verdict.count));
  }
  SlotRequest request;
  window.enq(500, 0, 0);
  window.enq(500, 0, 17);
  Decision decision = window.slot_req(500, 0, request);
  window.finish();
  expect(!decision.idle && decision.service == 17, "enqueue window by group");
}

// SOFTWARE MODE
void smoke_simulate() {
  SimConfig sim;
  Config& config = sim.config;
  config.unit_reserve = 8;
  for (int client = 0; client < 2; ++client) {
    ServiceConfig& service = config.services[0][client];
    service.rate = 400;
    service.phase = static_cast<uint16_t>(client * 500);
    service.client = client;
    config.clients[client].vlan[100 + client] = ClassEntry{true, 0, static_cast<uint8_t>(client)};
    sim.clients[client].push_back(ClientTraffic{100 + client, 64, 1518, 0.9, 1});
  }
  // far end of line 1: one client-bound and one line-to-line service
  config.xconnect[1][5] = CrossConnect{true, false, 3, 5, 26, 13};
  config.xconnect[1][6] = CrossConnect{true, true, 0, 6, 26, 13};
  config.services[0][6] = ServiceConfig{200, 900, true, -1, 26, 13};
  sim.far_ends[1].push_back(FarEndService{5, 300, 0, 64, 1518, 0.9});
  sim.far_ends[1].push_back(FarEndService{6, 200, 100, 64, 1518, 1.0});
  sim.far_end_ppm[1] = 100;
  sim.rate_changes.push_back(RateChangeEvent{100000, 0, 1, 300, 0xFFFF});
  sim.cycles = 250000;
  SimResult result = simulate(sim);
  uint64_t lost = 0;
  for (const auto& cause : result.stats.frames_lost)
    for (const auto& [key, count] : cause) lost += count;
  expect(result.errors.empty(), "software mode without errors");
  for (const std::string& error : result.errors) std::printf("  %s\n", error.c_str());
  expect(lost == 0, "software mode without loss");
  expect(result.stats.lateness[0].maximum <= 4, "software mode lateness bound");
  expect(result.stats.frames_out > 100 && result.far_end_frames[0] > 100, "software mode traffic");
  expect(!result.trace.empty(), "trace records");
  if (failed) std::printf("%s", result.report.c_str());
}

// PAYLOAD TAP: a received service above 508 units shows overflow records
void smoke_payload_tap() {
  for (int rate : {500, 600}) {
    SimConfig sim;
    Config& config = sim.config;
    config.xconnect[0][3] = CrossConnect{true, false, 0, 3, 26, 13};
    config.trace_port = 0;
    config.trace_direction = 1;
    config.trace_tag = 3;
    sim.far_ends[0].push_back(FarEndService{3, static_cast<uint16_t>(rate), 0, 1200, 1200, 1.0});
    sim.cycles = 100000;
    SimResult result = simulate(sim);
    int payload = 0;
    int overflow = 0;
    for (const TraceRecord& record : result.trace) {
      if (record.stream != TraceStream::Payload) continue;
      if (record.words[0] >> 30 == 1) ++overflow;
      if (record.words[0] >> 30 == 0 && record.words.size() == 31) ++payload;
    }
    bool good = rate <= kClientUnits ? overflow == 0 && payload > 100 : overflow > 10 && payload > 100;
    expect(good, "payload tap at " + std::to_string(rate) + " units: " + std::to_string(payload) +
                     " records, " + std::to_string(overflow) + " overflows");
  }
}

}  // namespace

int main() {
  smoke_header();
  smoke_segment();
  smoke_line();
  smoke_far_end();
  smoke_receiver();
  smoke_calendar();
  smoke_scheduler();
  smoke_loads();
  smoke_rules();
  smoke_simulate();
  smoke_payload_tap();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
