"""Result and report datagrams, register requests and host-port frames."""

from collections import namedtuple
import binascii
import struct

from .records import RESULT_BYTES, pack_result, unpack_result

MAGIC = 0xDA66
REGISTER_MAGIC = 0xDA67
RESULT_PORT = 0xDA01
REGISTER_PORT = 0xDA00

TYPE_RESULTS = 1
TYPE_DROP = 2
TYPE_SENDER_RESTART = 3
TYPE_LANE_RESTARTED = 4

FLAG_LAST = 0x01

# header byte 14, the same in every datagram of the card
FORMAT = 2
RESULTS_PER_DATAGRAM = 64

STATUS_GOOD = 0
REASON_CRC = 1
REASON_INDEX_GAP = 2
REASON_OVERSIZE = 3
REASON_FRAMING = 4
REASON_CLOCK = 5
REASON_NO_CREDIT = 6
REASON_ECC = 7
REASON_NO_HEADER = 8

REASON_NAMES = {
    STATUS_GOOD: "good",
    REASON_CRC: "crc",
    REASON_INDEX_GAP: "index_gap",
    REASON_OVERSIZE: "oversize",
    REASON_FRAMING: "framing",
    REASON_CLOCK: "clock",
    REASON_NO_CREDIT: "no_credit",
    REASON_ECC: "ecc",
    REASON_NO_HEADER: "no_header",
}

# For a drop report seq and fragment hold the first and last dropped numbers,
# and for a sender restart the last accounted and the new next number.
DatagramHeader = namedtuple(
    "DatagramHeader",
    "magic type lane number seq fragment count flags status format reserved total_records total_results",
    defaults=(MAGIC, TYPE_RESULTS, 0, 0, 0, 0, 0, 0, 0, FORMAT, 0, 0, 0),
)

_HEADER = struct.Struct(">HBBHHHHBBBBHH")


def pack_header(h):
    return _HEADER.pack(h.magic, h.type, h.lane, h.number & 0xFFFF, h.seq & 0xFFFF,
                        h.fragment & 0xFFFF, h.count, h.flags, h.status, h.format, h.reserved,
                        h.total_records, h.total_results)


def parse(data):
    """Header and results of one datagram. Anything but format 2 is refused."""
    if len(data) < _HEADER.size:
        raise ValueError(f"datagram of {len(data)} bytes is shorter than its header")
    h = DatagramHeader(*_HEADER.unpack_from(data))
    if h.magic != MAGIC:
        raise ValueError(f"bad magic {h.magic:#06x}")
    if h.format != FORMAT or h.reserved:
        raise ValueError(f"format byte {h.format}, reserved byte {h.reserved}")
    if h.count > RESULTS_PER_DATAGRAM:
        raise ValueError(f"{h.count} results in one datagram, at most {RESULTS_PER_DATAGRAM}")
    body = data[_HEADER.size:]
    if len(body) != h.count * RESULT_BYTES:
        raise ValueError(f"{h.count} results need {h.count * RESULT_BYTES} bytes, got {len(body)}")
    results = [unpack_result(body[i:i + RESULT_BYTES]) for i in range(0, len(body), RESULT_BYTES)]
    return h, results


def fragments(results):
    """A partition's results cut into datagrams.

    A full fragment is closed only by the partition's next result or by its
    end, so a partition that ends right after a full fragment sends no empty
    final fragment behind it. Only a partition without results has one.
    """
    per = RESULTS_PER_DATAGRAM
    return [results[i:i + per] for i in range(0, len(results), per)] or [[]]


def results_datagrams(lane, seq, results, status, total_records, first_number):
    chunks = fragments(results)
    datagrams = []
    for fragment, chunk in enumerate(chunks):
        last = fragment == len(chunks) - 1
        h = DatagramHeader(
            type=TYPE_RESULTS, lane=lane, number=(first_number + fragment) & 0xFFFF,
            seq=seq, fragment=fragment, count=len(chunk), flags=FLAG_LAST if last else 0,
            status=status if last else 0,
            total_records=total_records if last else 0,
            total_results=len(results) if last else 0,
        )
        datagrams.append(pack_header(h) + b"".join(pack_result(r) for r in chunk))
    return datagrams


def drop_datagram(lane, number, first, last, reason):
    return pack_header(DatagramHeader(type=TYPE_DROP, lane=lane, number=number,
                                      seq=first, fragment=last, status=reason))


def restart_datagram(lane, number, last_accounted, new_next):
    return pack_header(DatagramHeader(type=TYPE_SENDER_RESTART, lane=lane, number=number,
                                      seq=last_accounted, fragment=new_next))


def lane_restarted_datagram(lane, number):
    return pack_header(DatagramHeader(type=TYPE_LANE_RESTARTED, lane=lane, number=number))


# register requests

OP_READ = 1
OP_WRITE = 2
REG_DONE = 0
REG_BAD_ADDRESS = 1
REG_BAD_OPCODE = 2

_OPCODES = {"read": OP_READ, "write": OP_WRITE}


def register_request(tag, ops):
    """ops holds (opcode, address) or (opcode, address, data), opcode 1, 2, "read" or "write"."""
    ops = list(ops)
    if not 1 <= len(ops) <= 64:
        raise ValueError("a request carries 1 to 64 operations")
    body = [struct.pack(">HHHH", REGISTER_MAGIC, tag & 0xFFFF, len(ops), 0)]
    for op in ops:
        opcode, address = _OPCODES.get(op[0], op[0]), op[1]
        data = op[2] if len(op) > 2 else 0
        body.append(struct.pack(">BBHI", opcode, 0, address & 0xFFFF, data & 0xFFFFFFFF))
    return b"".join(body)


def parse_register_response(data):
    """Return (tag, [(opcode, status, address, data), ...])."""
    magic, tag, count, _ = struct.unpack_from(">HHHH", data)
    if magic != REGISTER_MAGIC:
        raise ValueError(f"bad magic {magic:#06x}")
    if len(data) != 8 + 8 * count:
        raise ValueError(f"{count} operations need {8 + 8 * count} bytes, got {len(data)}")
    ops = [struct.unpack_from(">BBHI", data, 8 + 8 * i) for i in range(count)]
    return tag, ops


def register_response(tag, ops):
    """ops holds (opcode, status, address, data) as the card answers them."""
    body = [struct.pack(">HHHH", REGISTER_MAGIC, tag & 0xFFFF, len(ops), 0)]
    body += [struct.pack(">BBHI", o, s, a & 0xFFFF, d & 0xFFFFFFFF) for o, s, a, d in ops]
    return b"".join(body)


# Ethernet, IPv4, UDP and ARP

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
BROADCAST = b"\xff" * 6
PREAMBLE = b"\x55" * 7 + b"\xd5"


def mac_bytes(mac):
    if isinstance(mac, (bytes, bytearray)):
        return bytes(mac)
    if isinstance(mac, str):
        return bytes(int(part, 16) for part in mac.split(":"))
    return mac.to_bytes(6, "big")


def ip_bytes(ip):
    if isinstance(ip, (bytes, bytearray)):
        return bytes(ip)
    if isinstance(ip, str):
        return bytes(int(part) for part in ip.split("."))
    return ip.to_bytes(4, "big")


def ethernet_fcs(data):
    return binascii.crc32(data) & 0xFFFFFFFF


def ethernet_frame(dst, src, ethertype, payload):
    """Frame from destination address to FCS, padded to the 60-byte minimum."""
    frame = mac_bytes(dst) + mac_bytes(src) + struct.pack(">H", ethertype) + payload
    frame += bytes(max(0, 60 - len(frame)))
    return frame + struct.pack("<I", ethernet_fcs(frame))


def ipv4_checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_packet(src_ip, dst_ip, protocol, payload, identification=0, ttl=64):
    fields = [0x45, 0, 20 + len(payload), identification & 0xFFFF, 0x4000, ttl, protocol, 0,
              ip_bytes(src_ip), ip_bytes(dst_ip)]
    header = struct.pack(">BBHHHBBH4s4s", *fields)
    fields[7] = ipv4_checksum(header)
    return struct.pack(">BBHHHBBH4s4s", *fields) + payload


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload, identification=0):
    # We send UDP without a checksum, as the card does.
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    return ethernet_frame(dst_mac, src_mac, ETHERTYPE_IPV4,
                          ipv4_packet(src_ip, dst_ip, 17, udp, identification))


def arp_packet(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation,
                       mac_bytes(sender_mac), ip_bytes(sender_ip),
                       mac_bytes(target_mac), ip_bytes(target_ip))


def arp_request(src_mac, src_ip, target_ip):
    return ethernet_frame(BROADCAST, src_mac, ETHERTYPE_ARP,
                          arp_packet(1, src_mac, src_ip, bytes(6), target_ip))


def arp_reply(src_mac, src_ip, dst_mac, dst_ip):
    return ethernet_frame(dst_mac, src_mac, ETHERTYPE_ARP,
                          arp_packet(2, src_mac, src_ip, dst_mac, dst_ip))


def gmii_bytes(frame):
    return PREAMBLE + frame


def parse_frame(frame):
    """Check the FCS and decode Ethernet, ARP, IPv4 and UDP into a dict.

    A frame that still carries its preamble is accepted too. Errors raise
    ValueError so that a checker cannot pass a frame it did not understand.
    """
    frame = bytes(frame)
    if frame.startswith(PREAMBLE):
        frame = frame[len(PREAMBLE):]
    if len(frame) < 64:
        raise ValueError(f"runt frame of {len(frame)} bytes")
    body, fcs = frame[:-4], struct.unpack("<I", frame[-4:])[0]
    if ethernet_fcs(body) != fcs:
        raise ValueError("bad FCS")

    out = {"dst": body[0:6], "src": body[6:12], "ethertype": struct.unpack(">H", body[12:14])[0]}
    payload = body[14:]

    if out["ethertype"] == ETHERTYPE_ARP:
        fields = struct.unpack_from(">HHBBH6s4s6s4s", payload)
        out.update(operation=fields[4], sender_mac=fields[5], sender_ip=fields[6],
                   target_mac=fields[7], target_ip=fields[8])
        return out

    if out["ethertype"] != ETHERTYPE_IPV4:
        raise ValueError(f"unexpected ethertype {out['ethertype']:#06x}")
    version_length, _, length, identification, fragment, ttl, protocol, _, src, dst = \
        struct.unpack_from(">BBHHHBBH4s4s", payload)
    if version_length != 0x45:
        raise ValueError("IPv4 options or wrong version")
    if ipv4_checksum(payload[:20]) != 0:
        raise ValueError("bad IPv4 header checksum")
    if fragment & 0x3FFF:
        raise ValueError("fragmented IPv4 packet")
    out.update(src_ip=src, dst_ip=dst, protocol=protocol, ttl=ttl, identification=identification)
    packet = payload[:length]
    if len(packet) != length:
        raise ValueError("IPv4 length beyond the frame")
    if protocol != 17:
        raise ValueError(f"unexpected IP protocol {protocol}")
    src_port, dst_port, udp_length, _ = struct.unpack_from(">HHHH", packet, 20)
    if udp_length != length - 20:
        raise ValueError("UDP length does not match the IPv4 length")
    out.update(src_port=src_port, dst_port=dst_port, payload=packet[28:])
    return out
