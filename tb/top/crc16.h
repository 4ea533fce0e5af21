// ============================================================================
// crc16.h  CRC-16/CCITT-FALSE of the host link frames
// ============================================================================

#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

inline uint16_t crc16_update(uint16_t crc, uint8_t byte) {
    crc ^= static_cast<uint16_t>(byte) << 8;
    for (int bit = 0; bit < 8; ++bit)
        crc = (crc & 0x8000) ? static_cast<uint16_t>((crc << 1) ^ 0x1021) : static_cast<uint16_t>(crc << 1);
    return crc;
}

inline uint16_t crc16(const uint8_t* data, size_t length) {
    uint16_t crc = 0xFFFF;
    for (size_t i = 0; i < length; ++i) crc = crc16_update(crc, data[i]);
    return crc;
}

inline uint16_t crc16(const std::vector<uint8_t>& data, size_t first = 0) {
    return crc16(data.data() + first, data.size() - first);
}
