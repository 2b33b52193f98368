#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "psx_host.h"
#include "tb_harness.h"

namespace tb {

extern psx::host::Provisioning& provisioning_of();

// COMMAND PROTOCOL
constexpr uint8_t kRequestSync = 0xA5;
constexpr uint8_t kResponseSync = 0x5A;
constexpr uint8_t kOpNop = 0x00;
constexpr uint8_t kOpWrite = 0x01;
constexpr uint8_t kOpRead = 0x02;
constexpr uint8_t kOpFixedRead = 0x04;
constexpr uint32_t kIdentification = 0x50535831;
constexpr uint64_t kAnswerLimitPs = 200000000;  // 200 us per request
constexpr uint16_t kSoftReset = 0xF004;
constexpr uint16_t kSoftPulse = 0xF006;
constexpr uint64_t kCorePeriodPs = 20000;
constexpr uint64_t kHeldReadCycles = 96;  // pulse cycles left when the held read is sent

struct Request {
  uint8_t op = kOpNop;
  uint16_t address = 0;
  uint32_t data = 0;
  uint32_t mask = 0;       // polls only
  bool poll = false;
  uint32_t expect = 0;     // checked reads
  bool check_value = false;
  bool print = false;      // diagnostic reads
  uint8_t status = 0;      // expected answer status, 1 for a refused access
  bool chained = false;    // sent in the same burst as the request before it
  bool replay_end = false; // marks the end of a provisioning replay
  bool pulse_probe = false; // its answer times the held read
  bool held = false;        // sent no earlier than held_send_ps
  std::function<void()> answered;  // runs on the answer
  std::function<void(uint32_t)> value;  // takes the data of a good read
  std::string note;
  uint32_t count = 1;      // words of a fixed burst read
  std::function<void(const std::vector<uint32_t>&, int)> done;  // answer words and status
};

static std::deque<Request> script;
static std::deque<Request> in_flight;  // sent, answers awaited in order
static uint64_t sent_at = 0;
static std::vector<uint8_t> answer;
static uint64_t requests_done = 0;
static uint64_t polls_repeated = 0;
static uint64_t slowest_ps = 0;
static size_t urgent = 0;  // soft reset requests at the head of the script, in order
static std::string slowest_note;
static bool provisioned = false;
static bool writes_done = false;
static bool started = false;
static bool failed_hard = false;
static int replays = 0;                // provisioning replays after a subsystem reset
static std::vector<uint64_t> replay_ends;
static uint64_t held_send_ps = UINT64_MAX;

// Stand-in echo check
static std::vector<uint8_t> echo_sent;
static std::vector<uint8_t> echo_received;
static bool echo_queued = false;

static bool pin_standin() { return options.standin && !options.shell_only; }

static void queue_read(uint16_t address, uint32_t expect, bool check_value, const std::string& note) {
  Request request;
  request.op = kOpRead;
  request.address = address;
  request.expect = expect;
  request.check_value = check_value;
  request.note = note;
  script.push_back(request);
}

static void queue_write(uint16_t address, uint32_t data, const std::string& note) {
  Request request;
  request.op = kOpWrite;
  request.address = address;
  request.data = data;
  request.note = note;
  script.push_back(request);
}

// Register writes and polls of the provisioning file, then the waits for
// the scheduler loads and the deframers' block lock
static std::vector<Request> provisioning_script() {
  std::vector<Request> out;
  std::vector<Request> line_entries;
  std::vector<Request> policer;
  psx::host::Provisioning& prov = provisioning_of();
  for (const psx::host::RegisterAccess& access : psx::host::provisioning_writes(prov)) {
    bool polled = access.kind == psx::host::RegisterAccess::Poll;
    bool load_wait = polled && (access.address == 0x2000 || access.address == 0x3000);
    bool clear_wait = polled && (access.address == 0x1000 ||
                                   ((access.address & 0xF0FF) == 0x6000 && access.mask == 0x1));

    // Both ports' polls of LOAD_PENDING move to the end, so that the two ports
    // load in the same multiframe, and the line-to-line entries follow them
    if (load_wait) continue;
    if (clear_wait && options.plant == "no_init_wait") continue;
    Request request;
    if (access.kind == psx::host::RegisterAccess::Write) {
      request.op = kOpWrite;
      request.data = access.data;
    } else {
      request.op = kOpRead;
      request.poll = true;
      request.expect = access.data;
      request.mask = access.mask;
    }
    request.address = access.address;
    request.note = access.note;
    if (options.plant == "no_xc_replay" && replays > 0 && access.note.rfind("cross-connect", 0) == 0)
      continue;
    // In a replay the traffic runs on, so the policer rates wait for the
    // loads too and every frame is policed until then. A client queue that
    // fills before its service is scheduled refuses frames until it has
    // drained, after the replay has ended.
    uint16_t client_register = access.address & 0xF0FF;
    bool polices = (client_register == 0x6004 || client_register == 0x6005) ||
                   (polled && client_register == 0x6000 && access.mask == 0x2);
    if (access.after_loads >= 0)
      line_entries.push_back(request);
    else if (replays > 0 && polices)
      policer.push_back(request);
    else
      out.push_back(request);
  }

  // Pending loads apply only at the next slot 0, up to one multiframe later,
  // so traffic waits until neither port has one pending
  for (uint16_t status : {uint16_t(0x2000), uint16_t(0x3000)}) {
    Request request;
    request.op = kOpRead;
    request.poll = true;
    request.address = status;
    request.mask = 1;
    request.expect = 0;
    request.note = "scheduler load applied";
    out.push_back(request);
  }
  out.insert(out.end(), policer.begin(), policer.end());
  out.insert(out.end(), line_entries.begin(), line_entries.end());

  // The deframers need three good blocks after the lanes lock
  for (uint16_t status : {uint16_t(0x4000), uint16_t(0x5000)}) {
    Request request;
    request.op = kOpRead;
    request.poll = true;
    request.address = status;
    request.mask = 1;
    request.expect = 1;
    request.note = "block lock";
    out.push_back(request);
  }
  return out;
}

// Register writes and polls of the host library, as requests
static Request request_of(const psx::host::RegisterAccess& access) {
  Request request;
  request.op = access.kind == psx::host::RegisterAccess::Write ? kOpWrite : kOpRead;
  request.poll = access.kind == psx::host::RegisterAccess::Poll;
  request.address = access.address;
  request.data = access.data;
  request.expect = access.data;
  request.mask = access.mask;
  request.note = access.note;
  return request;
}

bool host_start() {
  if (pin_standin()) return true;

  // Find the bridge, then the shell identification
  Request nop;
  nop.note = "no operation";
  script.push_back(nop);
  queue_read(0xF000, kIdentification, true, "identification");
  queue_write(0xF002, 0x5A5AC3C3u, "scratch");
  queue_read(0xF002, 0x5A5AC3C3u, true, "scratch");
  queue_read(0xF003, 0x3, false, "PLL lock");

  // PHY delay mode, once, since no soft reset reaches the PHYs
  if (options.plant != "no_phy_delay")
    for (const psx::host::RegisterAccess& access : psx::host::phy_writes()) script.push_back(request_of(access));

  if (options.shell_only) return true;

  // The subsystem's SCRATCH keeps what was written, and a read leaves it
  queue_write(0x0002, 0xA5C33C5Au, "subsystem scratch");
  queue_read(0x0002, 0xA5C33C5Au, true, "subsystem scratch");
  queue_read(0x0002, 0xA5C33C5Au, true, "subsystem scratch read again");
  queue_write(0x0002, 0x5A3CC3A5u, "subsystem scratch");
  queue_read(0x0002, 0x5A3CC3A5u, true, "subsystem scratch rewritten");

  psx::host::Provisioning& prov = provisioning_of();
  for (const psx::host::Finding& issue : psx::host::place_all(prov))
    if (issue.refused) std::printf("host library: %s\n", issue.text.c_str());
  for (const Request& request : provisioning_script()) script.push_back(request);
  return true;
}

static std::vector<uint8_t> encode(const Request& request) {
  std::vector<uint8_t> bytes = {kRequestSync, request.op};
  if (request.op == kOpWrite || request.op == kOpRead) {
    bytes.push_back(static_cast<uint8_t>(request.address >> 8));
    bytes.push_back(static_cast<uint8_t>(request.address));
  }
  if (request.op == kOpWrite)
    for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(request.data >> shift));
  if (request.op == kOpFixedRead) {
    bytes.push_back(static_cast<uint8_t>(request.address >> 8));
    bytes.push_back(static_cast<uint8_t>(request.address));
    bytes.push_back(static_cast<uint8_t>((request.count - 1) >> 8));
    bytes.push_back(static_cast<uint8_t>(request.count - 1));
  }
  return bytes;
}

static size_t answer_length(const Request& request) {
  if (request.op == kOpFixedRead) return 3 + 4 * static_cast<size_t>(request.count);
  return request.op == kOpRead ? 7 : 3;
}

// A fixed burst carries every word across the register crossing
static uint64_t answer_limit_ps(const Request& request) {
  return kAnswerLimitPs + (request.op == kOpFixedRead ? request.count * 2000000ull : 0);
}

void host_poll(uint64_t now) {
  if (pin_standin()) {
    if (!echo_queued && now >= options.host_start_ps) {
      echo_queued = true;
      for (int i = 0; i < 200; ++i) echo_sent.push_back(static_cast<uint8_t>(i * 37 + 5));
      host_send(echo_sent);
    }
    return;
  }
  if (failed_hard || now < options.host_start_ps) return;
  started = true;
  trace_poll(now);
  if (!in_flight.empty()) {
    if (now - sent_at > answer_limit_ps(in_flight.front())) {
      const Request& current = in_flight.front();
      check(false, "host: no answer to opcode %d at 0x%04X within %.0f us (%s)", current.op,
            current.address, answer_limit_ps(current) / 1e6, current.note.c_str());
      failed_hard = true;
    }
    return;
  }
  if (script.empty()) {
    if (!provisioned) std::printf("%.3f us: provisioning done\n", now / 1e6);
    provisioned = true;
    return;
  }

  if (script.front().held && now < held_send_ps) return;

  // One request, or a chained group sent in one burst
  std::vector<uint8_t> bytes;
  do {
    Request current = script.front();
    script.pop_front();
    if (urgent) --urgent;
    if (current.note == "scheduler load applied" && !writes_done) {
      writes_done = true;
      std::printf("%.3f us: provisioning writes done\n", now / 1e6);
    }
    if (current.address == kSoftReset && current.op == kOpWrite)
      std::printf("%.3f us: soft reset register written with 0x%04X\n", now / 1e6, current.data);
    std::vector<uint8_t> encoded = encode(current);
    bytes.insert(bytes.end(), encoded.begin(), encoded.end());
    in_flight.push_back(current);
  } while (!script.empty() && script.front().chained);
  answer.clear();
  sent_at = now;
  host_send(bytes);
}

void host_byte_in(uint8_t value) {
  if (pin_standin()) {
    echo_received.push_back(value);
    return;
  }
  if (in_flight.empty()) {
    check(false, "host: byte 0x%02X with no request outstanding", value);
    return;
  }
  if (answer.empty() && value != kResponseSync) return;
  answer.push_back(value);
  Request current = in_flight.front();
  if (answer.size() < answer_length(current)) return;

  in_flight.pop_front();
  std::vector<uint8_t> done = answer;
  answer.clear();
  ++requests_done;
  if (current.answered) current.answered();
  if (now_ps - sent_at > slowest_ps) {
    slowest_ps = now_ps - sent_at;
    slowest_note = current.note + " at " + std::to_string(sent_at / 1000000) + " us";
  }
  bool shape = done[1] == current.op;
  check(shape, "host: answer opcode %d to opcode %d", done[1], current.op);
  if (current.op == kOpFixedRead) {
    std::vector<uint32_t> words;
    for (size_t i = 2; i + 4 < done.size(); i += 4)
      words.push_back((done[i] << 24) | (done[i + 1] << 16) | (done[i + 2] << 8) | done[i + 3]);
    uint8_t status = done.back();
    check(status == 0, "host: status %d for a fixed read of %u words at 0x%04X (%s)", status, current.count,
          current.address, current.note.c_str());
    if (current.done) current.done(words, status);
    return;
  }
  uint8_t status = done[2];
  if (current.op == kOpNop) {
    check(status == 0, "host: no operation answered %d", status);
    if (current.replay_end) {
      replay_ends.push_back(now_ps);
      std::printf("%.3f us: provisioning replayed\n", now_ps / 1e6);
    }
    return;
  }
  check(status == current.status, "host: status %d for %s 0x%04X (%s), expected %d", status,
        current.op == kOpWrite ? "write" : "read", current.address, current.note.c_str(),
        current.status);
  if (current.done && (current.op != kOpRead || status != current.status)) {
    current.done({}, status);
    return;
  }
  if (current.op != kOpRead) return;
  uint32_t data = (done[3] << 24) | (done[4] << 16) | (done[5] << 8) | done[6];
  if (current.status != 0) {
    // A refused access reads the bus error word
    check(data == 0xBAD0BAD0u, "host: %s read 0x%08X after status %d", current.note.c_str(), data,
          status);
    std::printf("%.3f us: %s answered status %d, 0x%08X\n", now_ps / 1e6, current.note.c_str(),
                status, data);
    return;
  }
  if (current.pulse_probe) {
    // Planted, the read goes out after the release instead of before it
    uint64_t left = data;
    uint64_t wait = options.plant == "late_read" ? left + kHeldReadCycles
                                                 : (left > kHeldReadCycles ? left - kHeldReadCycles : 0);
    check(left > 0, "host: subsystem reset pulse over before the held read was sent");
    held_send_ps = now_ps + wait * kCorePeriodPs;
    std::printf("%.3f us: %u pulse cycles left, subsystem read sent at %.3f us\n", now_ps / 1e6, data,
                held_send_ps / 1e6);
    return;
  }
  if (current.value) {
    current.value(data);
    return;
  }
  if (current.poll) {
    if ((data & current.mask) != current.expect) {
      // Poll again until the unit is idle
      ++polls_repeated;
      check(polls_repeated < 100000, "host: poll of 0x%04X never satisfied", current.address);
      if (polls_repeated < 100000) script.insert(script.begin() + urgent, current);
    } else if (current.done) {
      current.done({data}, status);
    }
    return;
  }
  if (current.done) {
    current.done({data}, status);
    return;
  }
  if (current.print) {
    std::printf("register 0x%04X %-24s %u (0x%08X)\n", current.address, current.note.c_str(), data, data);
    return;
  }
  if (current.check_value) {
    uint32_t seen = current.mask ? data & current.mask : data;
    check(seen == current.expect, "host: %s read 0x%08X, expected 0x%08X", current.note.c_str(), seen,
          current.expect);
    if (current.chained)
      std::printf("%.3f us: %s read 0x%08X\n", now_ps / 1e6, current.note.c_str(), data);
  } else {
    check((data & current.expect) == current.expect, "host: %s read 0x%08X", current.note.c_str(), data);
  }
}

// A soft reset bit set or cleared, with a read queued straight behind the
// write so that it lands as the domain leaves reset
void host_soft_reset(int bit, bool set) {
  if (pin_standin()) return;

  // SUBSYSTEM RESET
  // A pulse of the case's length that ends by itself. A subsystem read
  // waits out the bound and is refused, which sets the shell error flag.
  // The pulse register then gives the cycles left, and the next subsystem
  // read goes out so that it waits in the bridge across the release, which
  // issues it in the first cycle the subsystem accepts. The tables are then
  // written again.
  if (bit == 0 && !set) {
    std::printf("%.3f us: subsystem reset pulse due to end\n", now_ps / 1e6);
    return;
  }
  std::vector<Request> group;
  if (bit == 0) {
    uint64_t cycles = 0;
    for (const Outage& reset : options.soft_resets)
      if (reset.source == 0 && reset.from_ps <= now_ps && now_ps < reset.to_ps)
        cycles = (reset.to_ps - reset.from_ps) / kCorePeriodPs;
    std::printf("%.3f us: subsystem reset pulse of %llu cycles\n", now_ps / 1e6,
                static_cast<unsigned long long>(cycles));
    Request pulse;
    pulse.op = kOpWrite;
    pulse.address = kSoftPulse;
    pulse.data = static_cast<uint32_t>(cycles);
    pulse.note = "subsystem reset pulse";
    Request refused;
    refused.op = kOpRead;
    refused.address = 0x0000;
    refused.status = options.plant == "accept_in_reset" ? 0 : 1;
    refused.note = "subsystem read while in reset";
    Request errors;
    errors.op = kOpRead;
    errors.address = 0xF005;
    errors.expect = 0x2;
    errors.note = "access in reset flag";
    Request clear = pulse;
    clear.address = 0xF005;
    clear.data = 0x2;
    clear.note = "error flags cleared";
    Request probe;
    probe.op = kOpRead;
    probe.address = kSoftPulse;
    probe.pulse_probe = true;
    probe.note = "pulse cycles left";
    Request read;
    read.op = kOpRead;
    read.address = 0x0000;
    read.expect = kIdentification;
    read.check_value = true;
    read.held = true;
    read.note = "subsystem identification held across the release";
    held_send_ps = UINT64_MAX;
    group = {pulse, refused, errors, clear, probe, read};
  } else {
    std::printf("%.3f us: soft reset bit %d %s\n", now_ps / 1e6, bit, set ? "set" : "cleared");
    Request write;
    write.op = kOpWrite;
    write.address = kSoftReset;
    int written = options.plant == "wrong_port" && bit == 12 ? 13 : bit;
    write.data = set ? (1u << written) : 0u;
    write.note = "soft reset";
    Request read;
    read.op = kOpRead;
    read.address = 0xF000;
    read.expect = kIdentification;
    read.check_value = true;
    read.note = "identification after a reset";
    group = {write, read};
  }

  // Behind earlier soft reset requests, so that a clear never overtakes its set
  script.insert(script.begin() + urgent, group.begin(), group.end());
  urgent += group.size();

  if (bit == 0 && !options.shell_only) {
    ++replays;
    std::vector<Request> replay = provisioning_script();
    Request end;
    end.note = "provisioning replayed";
    end.replay_end = true;
    replay.push_back(end);
    script.insert(script.begin() + urgent, replay.begin(), replay.end());
  }
}

// The chip lost its clock, which flushes its buffers. Requests in flight
// are sent again after a no-operation that finds the bridge, and a
// subsystem read goes in the same burst.
void host_usb_restart() {
  if (pin_standin()) return;
  std::printf("%.3f us: USB clock back, %zu requests in flight sent again\n", now_ps / 1e6,
              in_flight.size());
  std::vector<Request> group;
  Request nop;
  nop.note = "no operation after the USB clock returned";
  group.push_back(nop);
  Request read;
  read.op = kOpRead;
  read.address = options.shell_only ? 0xF000 : 0x0000;
  read.expect = kIdentification;
  read.check_value = true;
  read.chained = true;
  read.note = "identification after the USB reset";
  group.push_back(read);
  for (Request& request : in_flight) request.chained = false;
  group.insert(group.end(), in_flight.begin(), in_flight.end());
  in_flight.clear();
  answer.clear();
  script.insert(script.begin() + urgent, group.begin(), group.end());
  urgent += group.size();
}

std::vector<uint64_t> host_replay_ends() { return replay_ends; }

// PHY management in mid-traffic: identifiers of PHYs 2 and 6, a register of
// PHY 5 written and read back, an absent address, and a command sent while
// the one before it is still on the wire, which is refused and counted
void host_mdio_case() {
  std::printf("%.3f us: PHY management requests queued\n", now_ps / 1e6);
  auto command = [](int phy, int number, bool write, uint32_t data, const std::string& note) {
    Request request;
    request.op = kOpWrite;
    request.address = 0xF020;
    request.data = (data << 16) | (write ? 1u << 10 : 0u) | (static_cast<uint32_t>(phy) << 5) |
                   static_cast<uint32_t>(number);
    request.note = note;
    return request;
  };
  auto idle = [](const std::string& note) {
    Request request;
    request.op = kOpRead;
    request.poll = true;
    request.address = 0xF021;
    request.mask = 1;
    request.expect = 0;
    request.note = note;
    return request;
  };
  auto status = [](uint32_t expect, const std::string& note) {
    Request request;
    request.op = kOpRead;
    request.address = 0xF021;
    request.expect = expect;
    request.check_value = true;
    request.note = note;
    return request;
  };
  auto read = [&](int phy, int number, uint32_t expect, const std::string& note) {
    script.push_back(command(phy, number, false, 0, note));
    script.push_back(idle(note));
    script.push_back(status(expect, note));
  };

  script.push_back(idle("PHY management idle"));
  for (int phy : {2, 6}) {
    read(phy, 2, 0x01410000u, "PHY " + std::to_string(phy) + " identifier 1");
    read(phy, 3, 0x0CC00000u, "PHY " + std::to_string(phy) + " identifier 2");
  }
  script.push_back(command(5, 4, true, 0x05E1, "PHY 5 register 4 written"));
  script.push_back(idle("PHY 5 register 4 written"));
  read(5, 4, 0x05E10000u, "PHY 5 register 4 read back");
  read(9, 2, 0xFFFF0002u, "absent PHY 9, no answer");
  script.push_back(command(6, 1, false, 0, "PHY 6 status"));
  Request refused = command(6, 4, true, 0x0001, "command while busy");
  refused.chained = true;
  script.push_back(refused);
  script.push_back(idle("PHY 6 status"));
  script.push_back(status(0x792D0100u, "PHY 6 status, one command refused"));
}

void host_queue(const std::vector<psx::host::RegisterAccess>& accesses, bool checked,
                std::function<void()> done) {
  for (const psx::host::RegisterAccess& access : accesses) {
    Request request;
    request.address = access.address;
    request.note = access.note.empty() ? "register access" : access.note;
    if (access.kind == psx::host::RegisterAccess::Write) {
      request.op = kOpWrite;
      request.data = access.data;
    } else {
      request.op = kOpRead;
      request.expect = access.data;
      request.mask = access.mask;
      request.poll = !checked;
      request.check_value = checked;
    }
    script.push_back(request);
  }
  if (!accesses.empty()) script.back().answered = std::move(done);
}

// Registers read in one burst, their values handed over together
void host_read_together(const std::vector<uint16_t>& addresses, const std::string& note,
                        std::function<void(const std::vector<uint32_t>&)> done) {
  auto values = std::make_shared<std::vector<uint32_t>>();
  size_t count = addresses.size();
  for (size_t i = 0; i < count; ++i) {
    Request request;
    request.op = kOpRead;
    request.address = addresses[i];
    request.chained = i > 0;
    request.note = note;
    request.value = [values, count, done](uint32_t data) {
      values->push_back(data);
      if (values->size() == count) done(*values);
    };
    script.push_back(request);
  }
}

// Unit status and counters read at the end of the traffic
void host_diagnostics() {
  if (pin_standin() || options.shell_only) return;
  struct Named {
    uint16_t address;
    const char* name;
  };
  static const Named registers[] = {
      {0x1000, "QM STATUS"},       {0x1005, "QM POOL0_USED"},   {0x1006, "QM POOL1_USED"},
      {0x1010, "QM SEG_REFUSED"},  {0x1011, "QM L2L_DROP"},     {0x1012, "QM NO_XC"},
      {0x1013, "QM C_REFUSED"},    {0x1014, "QM C_DROPPED"},    {0x1015, "QM C_OVERLONG"},
      {0x1016, "QM PURGE_FLUSH"},  {0x1017, "QM PURGE_TIMER"},  {0x1018, "QM DEQ_EMPTY"},
      {0x101B, "QM LRX_OVERFLOW"}, {0x2000, "SCHED W STATUS"},  {0x3000, "SCHED E STATUS"},
      {0x4000, "LINE W STATUS"},   {0x400B, "LINE W BIP_ERRORS"}, {0x400C, "LINE W OH_CRC_ERRORS"},
      {0x400F, "LINE W LOCK_LOSSES"}, {0x4010, "LINE W HDR_DROPS"}, {0x4011, "LINE W IDLE_DROPS"},
      {0x4012, "LINE W TX_UNDERRUN"}, {0x5000, "LINE E STATUS"},  {0x500B, "LINE E BIP_ERRORS"},
      {0x500C, "LINE E OH_CRC_ERRORS"}, {0x500F, "LINE E LOCK_LOSSES"}, {0x5010, "LINE E HDR_DROPS"},
      {0x5011, "LINE E IDLE_DROPS"}, {0x5012, "LINE E TX_UNDERRUN"}, {0xF004, "SHELL SOFT_RESET"}, {0xF005, "SHELL ERRORS"}};
  for (const Named& reg : registers) {
    Request request;
    request.op = kOpRead;
    request.address = reg.address;
    request.print = true;
    request.note = reg.name;
    script.push_back(request);
  }

  // The RTL's count of containers dropped for want of a cross-connect entry
  // must equal the testbench's own, which no later container can change
  Request no_xc;
  no_xc.op = kOpRead;
  no_xc.address = 0x1012;
  no_xc.check_value = true;
  no_xc.mask = 0xFFFFFFFFu;
  no_xc.expect = static_cast<uint32_t>(judge_no_entry() + (options.plant == "no_xc_count" ? 1 : 0));
  no_xc.note = "NO_XC against the testbench's count";
  script.push_back(no_xc);

  for (int c = 0; c < 8; ++c) {
    static const char* names[] = {"RX_FRAMES", "UNCLASSIFIED", "POLICED", "REFUSED", "ADMITTED",
                                  "CONTAINERS", "ABORTED", "LEN_ERRORS"};
    for (int i = 0; i < 8; ++i) {
      Request request;
      request.op = kOpRead;
      request.address = static_cast<uint16_t>(0x6000 | (c << 8) | (0x10 + i));
      request.print = true;
      request.note = "client " + std::to_string(c) + " " + names[i];
      script.push_back(request);
    }
    Request frames;
    frames.op = kOpRead;
    frames.address = static_cast<uint16_t>(0x6000 | (c << 8) | 0x80 | 0x01);
    frames.print = true;
    frames.note = "client " + std::to_string(c) + " egress FRAMES";
    script.push_back(frames);
  }
}

bool host_done() { return pin_standin() || provisioned; }

void host_queue(const std::vector<HostRequest>& requests) {
  for (const HostRequest& access : requests) {
    Request request;
    request.address = access.address;
    request.note = access.note;
    request.done = access.done;
    switch (access.kind) {
      case HostRequest::Write:
        request.op = kOpWrite;
        request.data = access.data;
        break;
      case HostRequest::Read:
        request.op = kOpRead;
        break;
      case HostRequest::Poll:
        request.op = kOpRead;
        request.poll = true;
        request.expect = access.data;
        request.mask = access.mask;
        break;
      case HostRequest::FixedRead:
        request.op = kOpFixedRead;
        request.count = access.data;
        break;
    }
    script.push_back(request);
  }
}

void host_finish() {
  if (pin_standin()) {
    size_t intact = 0;
    for (size_t i = 0; i < echo_received.size() && i < echo_sent.size(); ++i)
      if (echo_received[i] == echo_sent[i]) ++intact;
    check(echo_received == echo_sent, "USB echo: %zu bytes returned, %zu of %zu intact",
          echo_received.size(), intact, echo_sent.size());
    return;
  }
  check(started && provisioned && script.empty() && in_flight.empty(), "host: %zu requests left undone, %llu done",
        script.size() + in_flight.size(),
        static_cast<unsigned long long>(requests_done));
  std::printf("host: %llu requests, %llu poll repeats, slowest answer %.1f us (%s)\n",
              static_cast<unsigned long long>(requests_done),
              static_cast<unsigned long long>(polls_repeated), slowest_ps / 1e6, slowest_note.c_str());
}

}  // namespace tb
