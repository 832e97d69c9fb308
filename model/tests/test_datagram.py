import random
import struct

import pytest

from dagg import datagram
from dagg.datagram import (DatagramHeader, arp_reply, arp_request, drop_datagram, ethernet_fcs,
                           ethernet_frame, gmii_bytes, ipv4_checksum, ipv4_packet,
                           lane_restarted_datagram, pack_header, parse, parse_frame,
                           parse_register_response, register_request, register_response,
                           restart_datagram, results_datagrams, udp_frame)
from dagg.records import Result

CARD_MAC = bytes.fromhex("02000000da66")
HOST_MAC = bytes.fromhex("001122334455")
CARD_IP = bytes([192, 168, 10, 2])
HOST_IP = bytes([192, 168, 10, 1])
UDP_PAYLOAD_LIMIT = 1472


def u16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


def results(count, seed=0):
    rng = random.Random(seed)
    out = []
    for i in range(count):
        key, total = rng.getrandbits(32), rng.randint(-(1 << 43), (1 << 43) - 1)
        low, high = sorted(rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(2))
        out.append(Result(key, 1 + i % 4096, total, low, high))
    return out


def result_bytes_reference(r):
    return (r.key.to_bytes(4, "big") + r.count.to_bytes(2, "big") + r.sum.to_bytes(8, "big", signed=True)
            + r.minimum.to_bytes(4, "big", signed=True) + r.maximum.to_bytes(4, "big", signed=True))


def fcs_reference(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def ones_complement_sum(data):
    total = 0
    for i in range(0, len(data), 2):
        total += u16(data, i)
        total = (total & 0xFFFF) + (total >> 16)
    return total


# datagram header

def header_fields(payload):
    return {"magic": u16(payload, 0), "type": payload[2], "lane": payload[3], "number": u16(payload, 4),
            "seq": u16(payload, 6), "fragment": u16(payload, 8), "count": u16(payload, 10),
            "flags": payload[12], "status": payload[13]}


def test_every_header_field_at_its_offset():
    head = DatagramHeader(magic=0xDA66, type=4, lane=3, number=0x0506, seq=0x0708, fragment=0x090A,
                          count=0x0B0C, flags=0x0D, status=0x0E, format=0x0F, reserved=0x10,
                          total_records=0x1112, total_results=0x1314)
    assert pack_header(head) == bytes.fromhex("da66 04 03 0506 0708 090a 0b0c 0d 0e 0f 10 1112 1314")


def test_format_byte_is_2_in_every_type():
    payloads = [results_datagrams(0, 1, results(2), 0, 2, 0)[0], results_datagrams(0, 1, [], 0, 0, 0)[0],
                drop_datagram(1, 2, 3, 4, 1), restart_datagram(2, 3, 4, 5), lane_restarted_datagram(3, 0)]
    assert [payload[2] for payload in payloads] == [1, 1, 2, 3, 4]
    assert {(payload[14], payload[15]) for payload in payloads} == {(2, 0)}


def test_results_header_by_offset():
    [payload] = results_datagrams(2, 0xBEEF, results(3), 0, 0x0ABC, 0x1234)
    assert len(payload) == 20 + 3 * 22
    assert u16(payload, 0) == 0xDA66
    assert (payload[2], payload[3]) == (1, 2)
    assert u16(payload, 4) == 0x1234
    assert u16(payload, 6) == 0xBEEF
    assert u16(payload, 8) == 0
    assert u16(payload, 10) == 3
    assert (payload[12], payload[13]) == (1, 0)
    assert (payload[14], payload[15]) == (2, 0)
    assert (u16(payload, 16), u16(payload, 18)) == (0x0ABC, 3)


def test_results_body_is_packed_results():
    entries = results(5, seed=1)
    [payload] = results_datagrams(0, 1, entries, 0, 100, 0)
    assert payload[20:] == b"".join(result_bytes_reference(r) for r in entries)


# fragments

def fragment_fields(payloads):
    return [(u16(payload, 4), u16(payload, 8), u16(payload, 10), payload[12] & 1) for payload in payloads]


def test_empty_partition_gives_a_flagged_final_fragment():
    [payload] = results_datagrams(1, 0x0042, [], 0, 0, 9)
    assert payload == bytes.fromhex("da66 01 01 0009 0042 0000 0000 01 00 02 00 0000 0000")


def test_64_results_fit_one_datagram():
    [payload] = results_datagrams(0, 5, results(64), 0, 4096, 0)
    assert len(payload) == 20 + 64 * 22 == 1428
    assert (u16(payload, 8), u16(payload, 10), payload[12] & 1, u16(payload, 18)) == (0, 64, 1, 64)
    assert (u16(payload, 16), payload[13]) == (4096, 0)


def test_65_results_need_two_datagrams():
    payloads = results_datagrams(0, 5, results(65), 0, 400, 7)
    assert fragment_fields(payloads) == [(7, 0, 64, 0), (8, 1, 1, 1)]
    assert (u16(payloads[0], 16), u16(payloads[0], 18)) == (0, 0)
    assert (u16(payloads[1], 16), u16(payloads[1], 18)) == (400, 65)


def test_128_results_end_on_a_full_final_fragment():
    payloads = results_datagrams(1, 5, results(128), 0, 300, 0)
    assert fragment_fields(payloads) == [(0, 0, 64, 0), (1, 1, 64, 1)]
    assert (u16(payloads[1], 16), u16(payloads[1], 18)) == (300, 128)


@pytest.mark.parametrize("count", [0, 1, 63, 64, 65, 127, 128, 129, 4095, 4096])
def test_fragment_count_and_sizes(count):
    payloads = results_datagrams(0, 5, results(count), 0, 4096, 0)
    full, rest = divmod(count, 64)
    sizes = [64] * full + ([rest] if rest else [])
    assert [u16(payload, 10) for payload in payloads] == (sizes or [0])
    assert [u16(payload, 8) for payload in payloads] == list(range(len(payloads)))
    assert [payload[12] & 1 for payload in payloads] == [0] * (len(payloads) - 1) + [1]
    assert max(len(payload) for payload in payloads) <= UDP_PAYLOAD_LIMIT


def test_dense_partition_leaves_in_64_datagrams():
    entries = results(4096, seed=3)
    payloads = results_datagrams(3, 0x7777, entries, 0, 4096, 0xFFF0)
    assert len(payloads) == 64
    assert [u16(payload, 10) for payload in payloads] == [64] * 64
    assert [u16(payload, 4) for payload in payloads] == [(0xFFF0 + i) & 0xFFFF for i in range(64)]
    assert [u16(payload, 8) for payload in payloads] == list(range(64))
    assert [payload[12] & 1 for payload in payloads] == [0] * 63 + [1]
    assert {u16(payload, 6) for payload in payloads} == {0x7777}
    assert (u16(payloads[-1], 16), u16(payloads[-1], 18), payloads[-1][13]) == (4096, 4096, 0)
    body = b"".join(payload[20:] for payload in payloads)
    assert body == b"".join(result_bytes_reference(r) for r in entries)


def test_datagram_number_wraps():
    payloads = results_datagrams(0, 5, results(100), 0, 100, 0xFFFF)
    assert [u16(payload, 4) for payload in payloads] == [0xFFFF, 0x0000]


def test_final_fragment_carries_a_merge_drop_status():
    payloads = results_datagrams(0, 5, results(95), datagram.REASON_ECC, 4096, 0)
    assert payloads[-1][13] == 7 and payloads[-1][12] & 1


# reports

def test_drop_report():
    payload = drop_datagram(1, 7, 17, 20, 8)
    assert len(payload) == 20
    assert header_fields(payload) | {"flags": None} == {
        "magic": 0xDA66, "type": 2, "lane": 1, "number": 7, "seq": 17, "fragment": 20, "count": 0,
        "flags": None, "status": 8}


def test_sender_restart_report():
    payload = restart_datagram(3, 0x0100, 0xFFFF, 0x1234)
    assert len(payload) == 20
    fields = header_fields(payload)
    assert (fields["type"], fields["lane"], fields["number"]) == (3, 3, 0x0100)
    assert (fields["seq"], fields["fragment"], fields["count"]) == (0xFFFF, 0x1234, 0)


def test_lane_restarted_report():
    payload = lane_restarted_datagram(2, 0x0305)
    assert len(payload) == 20
    assert (u16(payload, 0), payload[2], payload[3], u16(payload, 4)) == (0xDA66, 4, 2, 0x0305)
    assert payload[6:12] == bytes(6)


def test_reason_codes():
    assert [datagram.STATUS_GOOD, datagram.REASON_CRC, datagram.REASON_INDEX_GAP,
            datagram.REASON_OVERSIZE, datagram.REASON_FRAMING, datagram.REASON_CLOCK,
            datagram.REASON_NO_CREDIT, datagram.REASON_ECC, datagram.REASON_NO_HEADER] == list(range(9))


def test_parse_round_trip_and_refusals():
    entries = results(3, seed=4)
    [payload] = results_datagrams(0, 9, entries, 0, 3, 1)
    head, back = parse(payload)
    assert (head.seq, head.count, back) == (9, 3, entries)
    with pytest.raises(ValueError):
        parse(b"\xda\x67" + payload[2:])
    with pytest.raises(ValueError):
        parse(payload[:-1])


@pytest.mark.parametrize("offset, value", [(14, 0), (14, 1), (15, 1)])
def test_parse_refuses_another_format(offset, value):
    [payload] = results_datagrams(0, 9, results(2), 0, 2, 1)
    with pytest.raises(ValueError):
        parse(payload[:offset] + bytes([value]) + payload[offset + 1:])


def test_parse_refuses_more_than_64_results():
    [payload] = results_datagrams(0, 9, results(64), 0, 64, 1)
    body = payload[20:] + payload[20:42]
    with pytest.raises(ValueError):
        parse(payload[:10] + (65).to_bytes(2, "big") + payload[12:20] + body)


# register requests

def test_register_request_bytes():
    request = register_request(0x1234, [("read", 0x0000), ("write", 0x0102, 0xDEADBEEF)])
    assert request == bytes.fromhex(
        "da67 1234 0002 0000" "01 00 0000 00000000" "02 00 0102 deadbeef")


def test_register_request_carries_1_to_64_operations():
    assert len(register_request(1, [("read", 3)] * 64)) == 8 + 64 * 8
    for count in (0, 65):
        with pytest.raises(ValueError):
            register_request(1, [("read", 3)] * count)


def test_register_response_bytes_and_parse():
    ops = [(1, 0, 0x0000, 0xDA660002), (2, 0, 0x0002, 0x5A5A5A5A), (1, 1, 0x0005, 0), (7, 2, 0x0003, 0)]
    response = register_response(0xBEEF, ops)
    assert response == bytes.fromhex(
        "da67 beef 0004 0000" "01 00 0000 da660002" "02 00 0002 5a5a5a5a"
        "01 01 0005 00000000" "07 02 0003 00000000")
    assert parse_register_response(response) == (0xBEEF, ops)


def test_register_ports_and_magics():
    assert (datagram.RESULT_PORT, datagram.REGISTER_PORT) == (55809, 55808)
    assert (datagram.MAGIC, datagram.REGISTER_MAGIC) == (0xDA66, 0xDA67)


# Ethernet, IPv4, UDP and ARP

def test_reference_fcs_gives_the_standard_check_value():
    assert fcs_reference(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("length", [0, 1, 60, 1514])
def test_fcs_matches_reference(length):
    data = bytes(random.Random(length).getrandbits(8) for _ in range(length))
    assert ethernet_fcs(data) == fcs_reference(data)


def test_frame_ends_in_fcs_sent_low_byte_first():
    frame = ethernet_frame(HOST_MAC, CARD_MAC, 0x0800, bytes(range(100)))
    assert frame[-4:] == fcs_reference(frame[:-4]).to_bytes(4, "little")
    assert fcs_reference(frame) == 0x2144DF1C


def test_short_frame_is_padded_to_64_bytes():
    frame = ethernet_frame(HOST_MAC, CARD_MAC, 0x0806, b"\x01\x02")
    assert len(frame) == 64
    assert frame[:14] == HOST_MAC + CARD_MAC + b"\x08\x06"
    assert frame[14:60] == b"\x01\x02" + bytes(44)
    assert len(ethernet_frame(HOST_MAC, CARD_MAC, 0x0800, bytes(46))) == 64
    assert len(ethernet_frame(HOST_MAC, CARD_MAC, 0x0800, bytes(47))) == 65


def test_ipv4_checksum_known_header():
    header = bytes.fromhex("45000073000040004011 0000 c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861
    assert ipv4_checksum(header[:10] + b"\xb8\x61" + header[12:]) == 0


def test_ipv4_packet_fields():
    packet = ipv4_packet(CARD_IP, HOST_IP, 17, bytes(30), identification=0x1234)
    assert packet[0] == 0x45
    assert u16(packet, 2) == 50
    assert u16(packet, 4) == 0x1234
    assert u16(packet, 6) & 0x3FFF == 0
    assert packet[9] == 17
    assert packet[12:16] == CARD_IP and packet[16:20] == HOST_IP
    assert ones_complement_sum(packet[:20]) == 0xFFFF


def test_udp_frame_layout():
    payload = bytes(range(36))
    frame = udp_frame(HOST_MAC, CARD_MAC, CARD_IP, HOST_IP, 0xDA01, 0x4000, payload)
    assert frame[:14] == HOST_MAC + CARD_MAC + b"\x08\x00"
    ip = frame[14:34]
    assert u16(ip, 2) == 20 + 8 + 36
    assert ip[9] == 17
    assert ones_complement_sum(ip) == 0xFFFF
    udp = frame[34:42]
    assert (u16(udp, 0), u16(udp, 2), u16(udp, 4), u16(udp, 6)) == (0xDA01, 0x4000, 44, 0)
    assert frame[42:78] == payload
    assert frame[-4:] == fcs_reference(frame[:-4]).to_bytes(4, "little")


@pytest.mark.parametrize("payload, wire", [
    (20 + 64 * 22, 1494),
    (20 + 22, 108),
    (20, 86),
    (8 + 64 * 8, 586),
])
def test_wire_bytes_per_datagram(payload, wire):
    frame = udp_frame(HOST_MAC, CARD_MAC, CARD_IP, HOST_IP, 0xDA01, 0x4000, bytes(payload))
    inter_frame_gap = 12
    assert len(gmii_bytes(frame)) + inter_frame_gap == wire


def test_host_port_load_at_full_rate():
    # four lanes, each a partition of at most 64 groups in one datagram
    partitions_per_second = 125e6 * 128 / 131 / 2 / 4096
    frame = udp_frame(HOST_MAC, CARD_MAC, CARD_IP, HOST_IP, 0xDA01, 0x4000, bytes(20 + 64 * 22))
    wire = len(gmii_bytes(frame)) + 12
    assert round(partitions_per_second) == 14909
    assert round(4 * partitions_per_second * wire / 1e5) / 10 == 89.1
    assert round(4 * partitions_per_second * 64 * 22 / 1e5) / 10 == 84.0


def test_preamble():
    assert gmii_bytes(b"")[:8] == bytes.fromhex("55555555555555d5")


def test_arp_request_layout():
    frame = arp_request(HOST_MAC, HOST_IP, CARD_IP)
    assert len(frame) == 64
    assert frame[:14] == b"\xff" * 6 + HOST_MAC + b"\x08\x06"
    arp = frame[14:42]
    assert arp == bytes.fromhex("0001 0800 06 04 0001") + HOST_MAC + HOST_IP + bytes(6) + CARD_IP
    assert frame[42:60] == bytes(18)


def test_arp_reply_layout():
    frame = arp_reply(CARD_MAC, CARD_IP, HOST_MAC, HOST_IP)
    assert len(frame) + 8 + 12 == 84
    assert frame[:14] == HOST_MAC + CARD_MAC + b"\x08\x06"
    assert frame[14:42] == bytes.fromhex("0001 0800 06 04 0002") + CARD_MAC + CARD_IP + HOST_MAC + HOST_IP
    assert frame[-4:] == fcs_reference(frame[:-4]).to_bytes(4, "little")


def test_parse_frame_round_trip():
    payload = register_request(5, [("read", 0)])
    frame = udp_frame(CARD_MAC, HOST_MAC, HOST_IP, CARD_IP, 0x4000, 0xDA00, payload)
    out = parse_frame(gmii_bytes(frame))
    assert (out["dst_port"], out["src_port"], out["payload"]) == (0xDA00, 0x4000, payload)
    arp = parse_frame(arp_request(HOST_MAC, HOST_IP, CARD_IP))
    assert (arp["operation"], arp["target_ip"]) == (1, CARD_IP)


def reframe(frame, offset, value):
    body = bytearray(frame[:-4])
    body[offset:offset + len(value)] = value
    return bytes(body) + struct.pack("<I", fcs_reference(bytes(body)))


def fix_ip_checksum(frame):
    body = bytearray(frame[:-4])
    body[24:26] = b"\x00\x00"
    body[24:26] = (0xFFFF - ones_complement_sum(bytes(body[14:34]))).to_bytes(2, "big")
    return bytes(body) + struct.pack("<I", fcs_reference(bytes(body)))


@pytest.mark.parametrize("damage", ["fcs", "ip_checksum", "more_fragments", "fragment_offset", "options"])
def test_parse_frame_refuses_what_the_card_drops(damage):
    frame = udp_frame(CARD_MAC, HOST_MAC, HOST_IP, CARD_IP, 0x4000, 0xDA00, bytes(16))
    if damage == "fcs":
        frame = frame[:-1] + bytes([frame[-1] ^ 1])
    elif damage == "ip_checksum":
        frame = reframe(frame, 24, bytes([frame[24] ^ 0x10]))
    elif damage == "more_fragments":
        frame = fix_ip_checksum(reframe(frame, 20, b"\x20\x00"))
    elif damage == "fragment_offset":
        frame = fix_ip_checksum(reframe(frame, 20, b"\x00\x10"))
    else:
        frame = fix_ip_checksum(reframe(frame, 14, b"\x46"))
    with pytest.raises(ValueError):
        parse_frame(frame)
