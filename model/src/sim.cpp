#include <algorithm>
#include <cmath>
#include <functional>
#include <queue>
#include <random>

#include "../hostlib/psx_host.h"
#include "model_state.h"
#include "rules.h"

namespace psx {

namespace {

// TIMING OF THE DRIVER
constexpr double kBitsPerCycle = 50.0;      // 2.5 Gb/s against 50 MHz
constexpr uint64_t kStart = 1000;           // first slot request
constexpr uint64_t kRequestLead = 100;      // slot request ahead of the slot
constexpr uint64_t kLtxDelay = 30;          // request to last beat
constexpr uint64_t kDeframeDelay = 60;      // slot end to lrx beat 0
constexpr uint64_t kWriteDelay = 10;        // lrx or container to enq
constexpr uint64_t kAdmissionDelay = 4;     // first word to seg_adm_req
constexpr uint64_t kContainerCycles = 30;   // 120 bytes at 4 bytes a cycle
constexpr uint64_t kReadoutCycles = 4;      // beats per container
constexpr int kSwapLeadBlocks = 10;

uint64_t slot_start_bits(uint64_t absolute_slot) {
  uint64_t mf = absolute_slot / kSlotsPerMf;
  int slot = static_cast<int>(absolute_slot % kSlotsPerMf);
  return mf * 1200000ull + static_cast<uint64_t>(slot / kSlotsPerBlock) * kBlockBits +
         kOverheadBits + static_cast<uint64_t>(slot % kSlotsPerBlock) * kSlotBits;
}

struct Event {
  uint64_t cycle;
  uint64_t order;
  std::function<void()> action;
  bool operator>(const Event& other) const {
    return cycle != other.cycle ? cycle > other.cycle : order > other.order;
  }
};

struct Flow {
  int client;
  ClientTraffic traffic;
  int line = 0;
  int service = 0;
  std::mt19937 random;
};

struct FarService {
  FarEndService config;
  int acc = 0;
  uint16_t seq = 0;
  std::deque<Container> queue;
  double next_frame = 0;  // far-end slot count
  std::mt19937 random;
};

struct FarSink {
  std::array<int, kServices> last_seq{};
  uint64_t containers = 0;
  uint64_t frames = 0;
  uint64_t gaps = 0;
};

}  // namespace

// Drives the model as the whole system at transaction level.
struct SimDriver {
  explicit SimDriver(const SimConfig& sim_in) : sim(sim_in), model(sim_in.config) {
    for (auto& sink : sinks) sink.last_seq.fill(-1);
  }

  Model::State& state() { return *model.state_; }

  void at(uint64_t cycle, std::function<void()> action) {
    events.push(Event{cycle, order++, std::move(action)});
  }

  // CLIENTS
  Frame make_frame(Flow& flow) {
    std::uniform_int_distribution<int> length(flow.traffic.min_length, flow.traffic.max_length);
    Frame frame(static_cast<size_t>(length(flow.random)));
    std::uniform_int_distribution<int> byte(0, 255);
    for (auto& value : frame) value = static_cast<uint8_t>(byte(flow.random));
    if (flow.traffic.vlan >= 0) {
      frame[12] = 0x81;
      frame[13] = 0x00;
      frame[14] = static_cast<uint8_t>((flow.traffic.vlan >> 8) & 0x0F);
      frame[15] = static_cast<uint8_t>(flow.traffic.vlan);
    } else {
      frame[12] = 0x08;
      frame[13] = 0x00;
    }
    return frame;
  }

  void start_flow(size_t index, uint64_t cycle) {
    Flow& flow = flows[index];
    Frame frame = make_frame(flow);
    uint64_t port_free = std::max(cycle, client_free[flow.client]);
    client_free[flow.client] = port_free + static_cast<uint64_t>((frame.size() + 20) * 0.4) + 1;
    at(port_free, [this, index, frame]() { frame_arrives(index, frame); });
  }

  void frame_arrives(size_t index, const Frame& frame) {
    Flow& flow = flows[index];
    uint64_t now = clock;
    int rate = state().schedulers[flow.line].rate[flow.service];
    ClientVerdict verdict = model.cli_rx_frame(now, flow.client, frame);
    if (verdict.classified && !verdict.policed) {
      int client = flow.client;
      int qid = verdict.qid;
      int count = verdict.count;
      at(now + kAdmissionDelay, [this, client, qid, count]() {
        bool ok = model.adm_request(clock, client, qid, count);
        model.adm_answer(clock, client, ok);
        if (!ok) return;
        for (int i = 0; i < count; ++i)
          at(clock + kWriteDelay + kContainerCycles * static_cast<uint64_t>(i + 1),
             [this, qid]() { enqueue(qid / kServices, qid % kServices); });
      });
    }

    // next frame at the flow's share of the service rate
    double load = flow.traffic.load * std::max(rate, 1);
    double gap = frame_containers(frame.size()) * 24000.0 / load;
    at(now + static_cast<uint64_t>(std::ceil(gap)), [this, index]() { start_flow(index, clock); });
  }

  void enqueue(int line, int service) {
    model.enq(clock, line, service);
    int qid = line * kServices + service;
    const ServiceConfig& config = sim.config.services[line][service];
    if (!config.line_to_line) return;
    auto& queued = state().sram0.queued[qid];
    if (static_cast<int>(queued.size()) == config.watermark + 1) model.l2l_step(clock, line);
  }

  // LOCAL TRANSMIT
  void slot_request(int line, uint64_t absolute_slot) {
    SlotRequest request;
    request.slot = static_cast<int>(absolute_slot % kSlotsPerMf);
    request.mf = static_cast<uint16_t>(absolute_slot / kSlotsPerMf);
    auto& swaps = pending_swaps[line];
    if (!swaps.empty() && swaps.front().first == absolute_slot) {
      request.swap = true;
      request.rc_service = static_cast<uint8_t>(swaps.front().second.service);
      request.rc_rate = static_cast<uint16_t>(swaps.front().second.rate);
      request.rc_acc = static_cast<uint16_t>(host::swap_acc(
          swaps.front().second.rate, swaps.front().second.phase, swaps.front().second.swap_block));
      swaps.pop_front();
    }
    model.slot_req(clock, line, request);
    at(clock + rules::kDecisionCycle, [this, line]() { decide(line); });

    uint64_t next = absolute_slot + 1;
    uint64_t next_cycle = kStart + slot_start_bits(next) / static_cast<uint64_t>(kBitsPerCycle);
    if (next_cycle < sim.cycles) at(next_cycle, [this, line, next]() { slot_request(line, next); });
  }

  // The decision and container are taken from the model itself, so these
  // calls only drive the trace and the counters.
  void decide(int line) {
    state().advance(clock);
    auto& decisions = state().expected_decisions[line];
    if (decisions.empty()) return;
    Decision decision = decisions.front();
    model.deq(clock, line, decision.idle, decision.service);
    if (decision.idle) return;
    at(clock + kLtxDelay - rules::kDecisionCycle, [this, line]() { transmit(line); });
  }

  void transmit(int line) {
    auto& departures = state().expected_ltx[line];
    if (departures.empty()) return;
    Container container = departures.front().container;
    model.ltx_container(clock, line, container);

    FarSink& sink = sinks[line];
    Header header = header_unpack(container_header(container));
    int& last = sink.last_seq[header.tag];
    if (last >= 0 && header.seq != static_cast<uint16_t>(last + 1)) ++sink.gaps;
    last = header.seq;
    ++sink.containers;
    if (header.eof) ++sink.frames;
  }

  // FAR END
  void far_slot(int line, uint64_t far_slot_count) {
    double scale = 1.0 + sim.far_end_ppm[line] * 1e-6;
    for (FarService& service : far[line]) {
      while (service.next_frame <= static_cast<double>(far_slot_count)) {
        std::uniform_int_distribution<int> length(service.config.min_length, service.config.max_length);
        Frame frame(static_cast<size_t>(length(service.random)));
        std::uniform_int_distribution<int> byte(0, 255);
        for (auto& value : frame) value = static_cast<uint8_t>(byte(service.random));
        for (const Container& container : segment_frame(frame, static_cast<uint8_t>(service.config.tag), service.seq))
          service.queue.push_back(container);
        double load = service.config.load * std::max<int>(service.config.rate, 1);
        service.next_frame += frame_containers(frame.size()) * 1152.0 / load;
      }
    }

    // far-end scheduler, one container per slot in crossing order
    for (FarService& service : far[line]) {
      service.acc += service.config.rate;
      if (service.acc < kUnitsPerLine) continue;
      service.acc -= kUnitsPerLine;
      if (!service.queue.empty()) {
        far_due[line].push_back(service.queue.front());
        service.queue.pop_front();
      }
    }
    if (!far_due[line].empty()) {
      Container container = far_due[line].front();
      far_due[line].pop_front();
      uint64_t bits = slot_start_bits(far_slot_count) + kSlotBits;
      uint64_t arrival = kStart + static_cast<uint64_t>(bits / kBitsPerCycle / scale) + kDeframeDelay;
      int slot = static_cast<int>(far_slot_count % kSlotsPerMf);
      at(std::max(arrival, clock), [this, line, container, slot]() { receive(line, container, slot); });
    }
    uint64_t next = far_slot_count + 1;
    uint64_t next_cycle = kStart + static_cast<uint64_t>(slot_start_bits(next) / kBitsPerCycle / scale);
    if (next_cycle < sim.cycles) at(next_cycle, [this, line, next]() { far_slot(line, next); });
  }

  void receive(int line, const Container& container, int slot) {
    LineRxVerdict verdict = model.lrx_container(clock, line, container, slot);
    if (verdict.dropped) return;
    if (verdict.to_line) {
      int qid = verdict.qid;
      at(clock + kWriteDelay, [this, qid]() { enqueue(qid / kServices, qid % kServices); });
      return;
    }
    Header header = header_unpack(container_header(container));
    if (!header.eof) return;
    int client = sim.config.xconnect[line][header.tag].client;
    at(clock + kWriteDelay, [this, client]() { readout(client); });
  }

  // CLIENT EGRESS
  // one frame at a time per client, whole frames in completion order
  void readout(int client) {
    auto& ready = state().ready[client];
    if (reading[client] || ready.empty()) return;
    reading[client] = true;
    int qid = ready.front();
    std::vector<Container> frame = state().sram1.queues[qid].complete.front();
    for (size_t i = 0; i < frame.size(); ++i) {
      Container container = frame[i];
      bool last = i + 1 == frame.size();
      at(clock + kReadoutCycles * i, [this, client, qid, container, last]() {
        model.rsm_container(clock, client, qid, container);
        if (!last) return;
        auto& expected = state().expected_tx[client];
        if (!expected.empty()) model.cli_tx_frame(clock, client, expected.front());
        reading[client] = false;
        at(clock + kReadoutCycles, [this, client]() { readout(client); });
      });
    }
  }

  void run();

  const SimConfig& sim;
  Model model;
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
  uint64_t order = 0;
  uint64_t clock = 0;
  std::vector<Flow> flows;
  std::array<uint64_t, kClients> client_free{};
  std::array<bool, kClients> reading{};
  std::array<std::vector<FarService>, kLines> far;
  std::array<std::deque<Container>, kLines> far_due;
  std::array<FarSink, kLines> sinks;
  std::array<std::deque<std::pair<uint64_t, host::Change>>, kLines> pending_swaps;
};

void SimDriver::run() {
  // CLIENT FLOWS
  for (int client = 0; client < kClients; ++client) {
    for (const ClientTraffic& traffic : sim.clients[client]) {
      Flow flow;
      flow.client = client;
      flow.traffic = traffic;
      const ClientConfig& port = sim.config.clients[client];
      int vlan = traffic.vlan > 0 ? traffic.vlan : port.untagged_vlan;
      const ClassEntry& entry = port.vlan[vlan & 0xFFF];
      flow.line = entry.line;
      flow.service = entry.service;
      flow.random.seed(traffic.seed * 7919u + static_cast<uint32_t>(client) + sim.seed);
      flows.push_back(flow);
    }
  }
  for (size_t i = 0; i < flows.size(); ++i) start_flow(i, kStart + 97 * i);

  // FAR ENDS
  for (int line = 0; line < kLines; ++line) {
    uint32_t seed = sim.seed * 31u + static_cast<uint32_t>(line);
    for (const FarEndService& config : sim.far_ends[line]) {
      FarService service;
      service.config = config;
      service.acc = config.phase % kUnitsPerLine;
      service.random.seed(seed++);
      far[line].push_back(service);
    }
    at(kStart, [this, line]() { far_slot(line, 0); });
    uint64_t first = kStart + slot_start_bits(0) / static_cast<uint64_t>(kBitsPerCycle) - kRequestLead;
    at(first, [this, line]() { slot_request(line, 0); });
  }

  // RATE CHANGES
  host::Provisioning current;
  current.config = sim.config;
  for (int line = 0; line < kLines; ++line) {
    current.reserve[line] = sim.config.unit_reserve;
    for (int s = 0; s < kServices; ++s) current.service_frame[line][s] = kMaxFrame;
  }
  int number = 0;
  for (const RateChangeEvent& event : sim.rate_changes) {
    at(event.at_cycle, [this, event, &current, &number]() {
      uint64_t bits = (clock > kStart ? clock - kStart : 0) * static_cast<uint64_t>(kBitsPerCycle);
      uint64_t block = bits / kBlockBits + kSwapLeadBlocks;
      host::Change change;
      change.line = event.line;
      change.service = event.service;
      change.number = ++number & 0xFF;
      change.rate = event.rate;
      change.phase = event.phase == 0xFFFF ? host::kAutoPhase : event.phase;
      change.swap_mf = static_cast<int>(block / kBlocksPerMf) & 0xFFFF;
      change.swap_block = static_cast<int>(block % kBlocksPerMf);
      std::vector<host::Finding> findings = host::check_change(current, change);
      for (const host::Finding& finding : findings) {
        if (!finding.refused) continue;
        state().errors.push_back("cycle " + std::to_string(clock) + ": " + finding.text);
        return;
      }
      current.config.services[change.line][change.service].rate = static_cast<uint16_t>(change.rate);
      current.config.services[change.line][change.service].phase = static_cast<uint16_t>(change.phase);
      pending_swaps[change.line].push_back({block * kSlotsPerBlock, change});
    });
  }

  while (!events.empty()) {
    Event event = events.top();
    events.pop();
    if (event.cycle >= sim.cycles) break;
    clock = event.cycle;
    event.action();
  }
  model.finish();
}

SimResult simulate(const SimConfig& sim) {
  SimDriver driver(sim);
  driver.run();
  SimResult result;
  result.stats = driver.model.stats();
  result.errors = driver.model.errors();
  result.trace = driver.model.trace();
  for (int line = 0; line < kLines; ++line) {
    result.far_end_containers[line] = driver.sinks[line].containers;
    result.far_end_frames[line] = driver.sinks[line].frames;
    if (driver.sinks[line].gaps)
      result.errors.push_back("far end of line " + std::to_string(line) + " saw " +
                              std::to_string(driver.sinks[line].gaps) + " sequence gaps");
  }
  result.report = driver.model.report();
  return result;
}

}  // namespace psx
