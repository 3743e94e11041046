// Ethernet link partner and host packets of the top-level testbench
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>
#include <vector>

namespace net {

using Bytes = std::vector<uint8_t>;

constexpr int kPreambleBytes = 7;
constexpr int kMinGapBytes = 12;
constexpr uint16_t kTypeIpv4 = 0x0800;
constexpr uint16_t kTypeArp = 0x0806;

inline uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int k = 0; k < 8; k++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

inline void put16(Bytes& b, uint16_t v) {
  b.push_back(uint8_t(v >> 8));
  b.push_back(uint8_t(v));
}
inline void put32(Bytes& b, uint32_t v) {
  put16(b, uint16_t(v >> 16));
  put16(b, uint16_t(v));
}
inline void put48(Bytes& b, uint64_t v) {
  put16(b, uint16_t(v >> 32));
  put32(b, uint32_t(v));
}
inline uint16_t get16(const Bytes& b, size_t at) { return uint16_t(b[at] << 8 | b[at + 1]); }
inline uint32_t get32(const Bytes& b, size_t at) { return uint32_t(get16(b, at)) << 16 | get16(b, at + 2); }
inline uint64_t get48(const Bytes& b, size_t at) { return uint64_t(get16(b, at)) << 32 | get32(b, at + 2); }
inline uint32_t le32(const Bytes& b, size_t at) {
  return uint32_t(b[at]) | uint32_t(b[at + 1]) << 8 | uint32_t(b[at + 2]) << 16 | uint32_t(b[at + 3]) << 24;
}
inline uint16_t le16(const Bytes& b, size_t at) { return uint16_t(b[at] | b[at + 1] << 8); }
inline uint64_t le64(const Bytes& b, size_t at) { return uint64_t(le32(b, at)) | uint64_t(le32(b, at + 4)) << 32; }

// Ones' complement sum of 16-bit words, folded
inline uint32_t sum16(const uint8_t* data, size_t length, uint32_t sum = 0) {
  for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(data[i] << 8 | data[i + 1]);
  if (length & 1) sum += uint32_t(data[length - 1] << 8);
  return sum;
}
inline uint16_t fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

struct Address {
  uint64_t mac = 0;
  uint32_t ip = 0;
  uint16_t port = 0;
};

// Frame builders. A frame runs from the destination MAC to the end of the
// payload, padded to 60 bytes, without preamble and FCS.

inline Bytes ethernet(uint64_t dst, uint64_t src, uint16_t type, const Bytes& payload) {
  Bytes f;
  put48(f, dst);
  put48(f, src);
  put16(f, type);
  f.insert(f.end(), payload.begin(), payload.end());
  if (f.size() < 60) f.resize(60, 0);
  return f;
}

inline Bytes ipv4(uint32_t src, uint32_t dst, uint8_t protocol, const Bytes& payload, uint16_t id) {
  Bytes h;
  put16(h, 0x4500);
  put16(h, uint16_t(20 + payload.size()));
  put16(h, id);
  put16(h, 0x4000);
  h.push_back(64);
  h.push_back(protocol);
  put16(h, 0);
  put32(h, src);
  put32(h, dst);
  uint16_t checksum = fold(sum16(h.data(), h.size()));
  h[10] = uint8_t(checksum >> 8);
  h[11] = uint8_t(checksum);
  h.insert(h.end(), payload.begin(), payload.end());
  return h;
}

inline Bytes udp(const Address& src, const Address& dst, const Bytes& data, bool checksum) {
  Bytes u;
  put16(u, src.port);
  put16(u, dst.port);
  put16(u, uint16_t(8 + data.size()));
  put16(u, 0);
  u.insert(u.end(), data.begin(), data.end());
  if (checksum) {
    Bytes pseudo;
    put32(pseudo, src.ip);
    put32(pseudo, dst.ip);
    put16(pseudo, 17);
    put16(pseudo, uint16_t(u.size()));
    uint16_t sum = fold(sum16(u.data(), u.size(), sum16(pseudo.data(), pseudo.size())));
    if (sum == 0) sum = 0xFFFF;
    u[6] = uint8_t(sum >> 8);
    u[7] = uint8_t(sum);
  }
  return u;
}

inline Bytes udp_frame(const Address& src, const Address& dst, const Bytes& data, uint16_t id, bool checksum = true) {
  return ethernet(dst.mac, src.mac, kTypeIpv4, ipv4(src.ip, dst.ip, 17, udp(src, dst, data, checksum), id));
}

inline Bytes arp_request(const Address& src, uint32_t target_ip) {
  Bytes a;
  put16(a, 1);
  put16(a, kTypeIpv4);
  a.push_back(6);
  a.push_back(4);
  put16(a, 1);
  put48(a, src.mac);
  put32(a, src.ip);
  put48(a, 0);
  put32(a, target_ip);
  return ethernet(0xFFFFFFFFFFFFull, src.mac, kTypeArp, a);
}

inline Bytes echo_request(const Address& src, const Address& dst, uint16_t ident, uint16_t sequence,
                          const Bytes& data, uint16_t id) {
  Bytes m;
  put16(m, 0x0800);
  put16(m, 0);
  put16(m, ident);
  put16(m, sequence);
  m.insert(m.end(), data.begin(), data.end());
  uint16_t checksum = fold(sum16(m.data(), m.size()));
  m[2] = uint8_t(checksum >> 8);
  m[3] = uint8_t(checksum);
  return ethernet(dst.mac, src.mac, kTypeIpv4, ipv4(src.ip, dst.ip, 1, m, id));
}

// What the partner puts on the receive pins for one frame
struct Outgoing {
  Bytes frame;
  bool bad_fcs = false;    // FCS inverted
  int error_at = -1;       // RX_ER in this byte of the frame, or none
  int preamble = kPreambleBytes;
  int gap = kMinGapBytes;  // idle bytes before the frame
};

// A frame as sampled on the transmit pins
struct Received {
  Bytes frame;             // without preamble and FCS
  uint64_t end_cycle = 0;
  bool fcs_ok = false;
  bool inverted_fcs = false;
};

// The wire side of the PHY: one byte per receive clock towards the image, one
// byte per transmit clock from it
struct Partner {
  // Towards the image
  std::deque<Outgoing> queue;
  Bytes wire;
  std::vector<uint8_t> wire_error;
  size_t position = 0;
  int idle = 1000;
  uint64_t frames_sent = 0;

  void rx_cycle(int* data, int* dv, int* er) {
    if (position >= wire.size() && !queue.empty() && idle >= queue.front().gap) {
      load(queue.front());
      queue.pop_front();
    }
    if (position < wire.size()) {
      *data = wire[position];
      *dv = 1;
      *er = wire_error[position];
      position++;
      if (position == wire.size()) idle = 0;
      return;
    }
    *data = 0;
    *dv = 0;
    *er = 0;
    if (idle < 1000000) idle++;
  }

  void load(const Outgoing& o) {
    wire.assign(size_t(o.preamble), 0x55);
    wire.push_back(0xD5);
    size_t start = wire.size();
    wire.insert(wire.end(), o.frame.begin(), o.frame.end());
    uint32_t fcs = crc32(o.frame.data(), o.frame.size());
    if (o.bad_fcs) fcs = ~fcs;
    for (int i = 0; i < 4; i++) wire.push_back(uint8_t(fcs >> (8 * i)));
    wire_error.assign(wire.size(), 0);
    if (o.error_at >= 0 && start + size_t(o.error_at) < wire.size()) wire_error[start + size_t(o.error_at)] = 1;
    position = 0;
    frames_sent++;
  }

  bool busy() const { return position < wire.size() || !queue.empty(); }

  // From the image
  Bytes tx;
  bool tx_active = false;
  bool tx_error = false;
  uint64_t tx_cycle_count = 0;
  uint64_t tx_last_end = 0;
  bool tx_seen = false;
  std::deque<Received> received;
  std::vector<std::string> faults;
  uint64_t frames_received = 0;
  uint64_t inverted_fcs_frames = 0;
  int64_t min_gap = -1;

  void fault(const std::string& text) { faults.push_back(text); }

  void tx_cycle(int data, int en, int er) {
    tx_cycle_count++;
    if (en) {
      if (!tx_active) {
        if (tx_seen) {
          int64_t gap = int64_t(tx_cycle_count - 1 - tx_last_end);
          if (min_gap < 0 || gap < min_gap) min_gap = gap;
          if (gap < kMinGapBytes) fault("gap of " + std::to_string(gap) + " bytes before a frame, less than 12");
        }
        tx.clear();
        tx_error = false;
        tx_active = true;
      }
      tx.push_back(uint8_t(data));
      if (er) tx_error = true;
      return;
    }
    if (tx_active) {
      tx_active = false;
      tx_seen = true;
      tx_last_end = tx_cycle_count - 1;
      finish();
    }
  }

  void finish() {
    Received r;
    r.end_cycle = tx_cycle_count;
    frames_received++;
    size_t sfd = 0;
    while (sfd < tx.size() && tx[sfd] == 0x55) sfd++;
    if (sfd != size_t(kPreambleBytes) || sfd >= tx.size() || tx[sfd] != 0xD5) {
      char text[120];
      std::snprintf(text, sizeof text, "frame of %zu bytes starts with %zu preamble bytes and %02x, expected 7 and d5",
                    tx.size(), sfd, sfd < tx.size() ? tx[sfd] : 0);
      fault(text);
      return;
    }
    if (tx_error) fault("TX_ER asserted in a frame");
    Bytes body(tx.begin() + long(sfd) + 1, tx.end());
    if (body.size() < 64) {
      fault("frame of " + std::to_string(body.size()) + " bytes with FCS, shorter than 64");
      if (body.size() < 4) return;
    }
    uint32_t fcs = le32(body, body.size() - 4);
    body.resize(body.size() - 4);
    uint32_t good = crc32(body.data(), body.size());
    r.fcs_ok = fcs == good;
    r.inverted_fcs = fcs == ~good;
    if (r.inverted_fcs) inverted_fcs_frames++;
    r.frame = std::move(body);
    received.push_back(std::move(r));
  }
};

// Host protocol
constexpr uint16_t kCommandMagic = 0x4B44;
constexpr uint16_t kDataMagic = 0x4B46;

enum Opcode : uint8_t {
  kOpen = 0x01, kRegRead = 0x02, kRegWrite = 0x03, kList = 0x10, kRead = 0x11, kRelease = 0x12,
  kFlashErase = 0x20, kFlashProgram = 0x21, kFlashRead = 0x22
};

enum Status : uint8_t {
  kOk = 0x00, kStale = 0x01, kBusy = 0x02, kNoLease = 0x03, kInUse = 0x04, kRange = 0x05, kSeqGap = 0x06,
  kSeqOld = 0x07, kSession = 0x08, kBadCommand = 0x09, kBusError = 0x0A, kGolden = 0x0B
};

inline const char* status_name(int s) {
  static const char* names[] = {"OK", "STALE", "BUSY", "NO_LEASE", "IN_USE", "RANGE",
                                "SEQ_GAP", "SEQ_OLD", "SESSION", "BAD_COMMAND", "BUS_ERROR", "GOLDEN"};
  return s >= 0 && s < 12 ? names[s] : "?";
}

inline int status_code(const std::string& name) {
  for (int s = 0; s < 12; s++)
    if (name == status_name(s)) return s;
  return -1;
}

inline Bytes command(uint8_t opcode, uint32_t epoch, uint32_t sequence, const Bytes& body) {
  Bytes c;
  put16(c, kCommandMagic);
  c.push_back(1);
  c.push_back(opcode);
  put32(c, epoch);
  put32(c, sequence);
  put16(c, uint16_t(body.size()));
  c.push_back(0);
  c.push_back(0);
  c.insert(c.end(), body.begin(), body.end());
  return c;
}

struct Name {
  uint16_t slot = 0;
  uint32_t generation = 0;
  bool operator==(const Name& o) const { return slot == o.slot && generation == o.generation; }
};

inline void put_name(Bytes& b, const Name& n) {
  put16(b, n.slot);
  put16(b, 0);
  put32(b, n.generation);
}

struct Reply {
  Address source;       // of the image, as the frame carried it
  uint8_t opcode = 0;
  uint32_t epoch = 0, sequence = 0;
  uint8_t status = 0, release_status = 0;
  Bytes body;
  uint64_t time_ps = 0;
};

struct DataFrame {
  Name name;
  uint32_t offset = 0;
  uint16_t sequence = 0;
  bool last = false, error = false;
  Bytes payload;
  uint64_t time_ps = 0;
};

// A frame from the image, taken apart down to the host protocol
struct Parsed {
  enum Kind { kBad, kArpReply, kEchoReply, kReply, kData, kOther } kind = kBad;
  std::string problem;
  Address src, dst;
  Bytes payload;        // UDP payload or ICMP echo data
  uint16_t ident = 0, echo_sequence = 0;
  uint16_t ip_id = 0;   // IPv4 identification
  uint32_t arp_sender_ip = 0, arp_target_ip = 0;
  uint64_t arp_sender_mac = 0, arp_target_mac = 0;
};

inline Parsed parse(const Bytes& f) {
  Parsed p;
  if (f.size() < 60) {
    p.problem = "frame shorter than 60 bytes before its FCS";
    return p;
  }
  p.dst.mac = get48(f, 0);
  p.src.mac = get48(f, 6);
  uint16_t type = get16(f, 12);
  if (type == kTypeArp) {
    if (get16(f, 14) != 1 || get16(f, 16) != kTypeIpv4 || f[18] != 6 || f[19] != 4 || get16(f, 20) != 2) {
      p.problem = "ARP frame that is not a reply for IPv4";
      return p;
    }
    p.arp_sender_mac = get48(f, 22);
    p.arp_sender_ip = get32(f, 28);
    p.arp_target_mac = get48(f, 32);
    p.arp_target_ip = get32(f, 38);
    p.kind = Parsed::kArpReply;
    return p;
  }
  if (type != kTypeIpv4) {
    p.problem = "frame of type " + std::to_string(type);
    return p;
  }
  const size_t ip = 14;
  if (f[ip] != 0x45) {
    p.problem = "IPv4 header that is not version 4 with 5 words";
    return p;
  }
  size_t total = get16(f, ip + 2);
  if (total < 20 || ip + total > f.size()) {
    p.problem = "IPv4 total length " + std::to_string(total) + " beyond the frame";
    return p;
  }
  if (fold(sum16(f.data() + ip, 20)) != 0) {
    p.problem = "IPv4 header checksum wrong";
    return p;
  }
  if ((get16(f, ip + 6) & 0xBFFF) != 0 || !(get16(f, ip + 6) & 0x4000)) {
    p.problem = "IPv4 flags and fragment offset not DF alone";
    return p;
  }
  if (f[ip + 8] != 64) {
    p.problem = "IPv4 TTL " + std::to_string(f[ip + 8]) + ", expected 64";
    return p;
  }
  p.ip_id = get16(f, ip + 4);
  p.src.ip = get32(f, ip + 12);
  p.dst.ip = get32(f, ip + 16);
  uint8_t protocol = f[ip + 9];
  const size_t l4 = ip + 20;
  size_t l4_length = total - 20;
  if (protocol == 1) {
    if (l4_length < 8 || f[l4] != 0 || f[l4 + 1] != 0) {
      p.problem = "ICMP message that is not an echo reply";
      return p;
    }
    if (fold(sum16(f.data() + l4, l4_length)) != 0) {
      p.problem = "ICMP checksum wrong";
      return p;
    }
    p.ident = get16(f, l4 + 4);
    p.echo_sequence = get16(f, l4 + 6);
    p.payload.assign(f.begin() + long(l4 + 8), f.begin() + long(l4 + l4_length));
    p.kind = Parsed::kEchoReply;
    return p;
  }
  if (protocol != 17) {
    p.problem = "IPv4 protocol " + std::to_string(protocol);
    return p;
  }
  if (l4_length < 8 || get16(f, l4 + 4) != l4_length) {
    p.problem = "UDP length does not match the IPv4 length";
    return p;
  }
  if (get16(f, l4 + 6) != 0) {
    p.problem = "UDP checksum not zero";
    return p;
  }
  p.src.port = get16(f, l4);
  p.dst.port = get16(f, l4 + 2);
  p.payload.assign(f.begin() + long(l4 + 8), f.begin() + long(l4 + l4_length));
  if (p.payload.size() >= 16 && get16(p.payload, 0) == kCommandMagic) p.kind = Parsed::kReply;
  else if (p.payload.size() >= 16 && get16(p.payload, 0) == kDataMagic) p.kind = Parsed::kData;
  else p.kind = Parsed::kOther;
  return p;
}

inline Reply reply_of(const Bytes& u, std::string& problem) {
  Reply r;
  r.opcode = u[3];
  r.epoch = get32(u, 4);
  r.sequence = get32(u, 8);
  uint16_t length = get16(u, 12);
  r.status = u[14];
  r.release_status = u[15];
  if (u[2] != 1) problem = "reply of version " + std::to_string(u[2]);
  else if (!(r.opcode & 0x80)) problem = "reply without bit 7 of its opcode";
  else if (size_t(length) + 16 != u.size())
    problem = "reply body length " + std::to_string(length) + " in a datagram of " + std::to_string(u.size());
  r.body.assign(u.begin() + 16, u.end());
  return r;
}

inline DataFrame data_of(const Bytes& u, std::string& problem) {
  DataFrame d;
  d.name.slot = get16(u, 2);
  d.name.generation = get32(u, 4);
  d.offset = get32(u, 8);
  d.sequence = get16(u, 12);
  d.last = u[14] & 1;
  d.error = u[14] & 2;
  if (u[14] & 0xFC || u[15]) problem = "data frame with flags " + std::to_string(u[14]) + " and byte 15 " + std::to_string(u[15]);
  d.payload.assign(u.begin() + 16, u.end());
  return d;
}

}  // namespace net
