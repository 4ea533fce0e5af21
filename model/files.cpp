// ============================================================================
// files.cpp  Coefficient image, gate waveform and metadata readers
// ============================================================================

#include <cctype>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>

#include "grassbird_model.h"

namespace grassbird {

namespace {

std::string where(const std::string& path, int line)
{
    return path + ":" + std::to_string(line) + ": ";
}

bool hex_field(const std::string& text, size_t digits, uint32_t& value)
{
    if (text.size() != digits) return false;
    for (char ch : text)
        if (!std::isxdigit(static_cast<unsigned char>(ch))) return false;
    value = uint32_t(std::stoul(text, nullptr, 16));
    return true;
}

// ----------------------------------------------------------------------------
// Small JSON reader
// ----------------------------------------------------------------------------
struct Json {
    enum Kind { kNull, kBool, kNumber, kString, kArray, kObject } kind = kNull;
    double number = 0;
    bool integer = false;
    int64_t whole = 0;
    std::string text;
    std::vector<Json> items;
    std::vector<std::pair<std::string, Json>> members;

    const Json* find(const std::string& key) const
    {
        for (const auto& member : members)
            if (member.first == key) return &member.second;
        return nullptr;
    }
};

class JsonParser {
public:
    explicit JsonParser(const std::string& text) : text_(text) {}

    Json parse()
    {
        Json value = parse_value();
        skip();
        if (position_ != text_.size()) fail("trailing characters");
        return value;
    }

private:
    [[noreturn]] void fail(const std::string& what)
    {
        throw std::runtime_error("JSON " + what + " at byte " + std::to_string(position_));
    }

    void skip()
    {
        while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
    }

    char peek()
    {
        skip();
        if (position_ >= text_.size()) fail("ends early");
        return text_[position_];
    }

    void expect(char ch)
    {
        if (peek() != ch) fail(std::string("expects '") + ch + "'");
        ++position_;
    }

    std::string parse_string()
    {
        expect('"');
        std::string out;
        while (true) {
            if (position_ >= text_.size()) fail("string ends early");
            char ch = text_[position_++];
            if (ch == '"') break;
            if (ch == '\\') {
                if (position_ >= text_.size()) fail("escape ends early");
                char escape = text_[position_++];
                switch (escape) {
                case 'n': out += '\n'; break;
                case 't': out += '\t'; break;
                case 'r': out += '\r'; break;
                case 'b': out += '\b'; break;
                case 'f': out += '\f'; break;
                case 'u':
                    if (position_ + 4 > text_.size()) fail("escape ends early");
                    out += '?';
                    position_ += 4;
                    break;
                default: out += escape;
                }
            } else {
                out += ch;
            }
        }
        return out;
    }

    Json parse_value()
    {
        Json value;
        char ch = peek();
        if (ch == '{') {
            value.kind = Json::kObject;
            ++position_;
            if (peek() == '}') {
                ++position_;
                return value;
            }
            while (true) {
                std::string key = parse_string();
                expect(':');
                value.members.emplace_back(key, parse_value());
                if (peek() == ',') {
                    ++position_;
                    continue;
                }
                expect('}');
                return value;
            }
        }
        if (ch == '[') {
            value.kind = Json::kArray;
            ++position_;
            if (peek() == ']') {
                ++position_;
                return value;
            }
            while (true) {
                value.items.push_back(parse_value());
                if (peek() == ',') {
                    ++position_;
                    continue;
                }
                expect(']');
                return value;
            }
        }
        if (ch == '"') {
            value.kind = Json::kString;
            value.text = parse_string();
            return value;
        }
        if (text_.compare(position_, 4, "true") == 0 || text_.compare(position_, 5, "false") == 0) {
            value.kind = Json::kBool;
            value.number = text_[position_] == 't';
            position_ += text_[position_] == 't' ? 4 : 5;
            return value;
        }
        if (text_.compare(position_, 4, "null") == 0) {
            position_ += 4;
            return value;
        }
        size_t begin = position_;
        while (position_ < text_.size() && std::strchr("+-0123456789.eE", text_[position_])) ++position_;
        if (begin == position_) fail("has an unknown value");
        std::string number = text_.substr(begin, position_ - begin);
        value.kind = Json::kNumber;
        value.number = std::stod(number);
        value.integer = number.find_first_of(".eE") == std::string::npos;
        if (value.integer) value.whole = std::stoll(number);
        return value;
    }

    const std::string& text_;
    size_t position_ = 0;
};

std::string read_text(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw std::runtime_error(path + ": cannot open");
    std::stringstream buffer;
    buffer << file.rdbuf();
    return buffer.str();
}

bool gate_number(const Json& value, int& gate)
{
    if (value.kind != Json::kNumber || !value.integer || value.whole < 0 || value.whole >= kGates) return false;
    gate = int(value.whole);
    return true;
}

}  // namespace

// ----------------------------------------------------------------------------
// Coefficient image
// ----------------------------------------------------------------------------
std::vector<ImageWrite> read_image(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw std::runtime_error(path + ": cannot open");
    std::vector<ImageWrite> writes;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        size_t first = line.find_first_not_of(" \t");
        if (first == std::string::npos || line[first] == '#') continue;
        std::istringstream fields(line);
        std::string region, offset, data, extra;
        fields >> region >> offset >> data;
        if (fields >> extra || data.empty()) throw std::runtime_error(where(path, number) + "expects three fields");
        ImageWrite write{};
        write.line = number;
        if (region == "lane") write.lane = true;
        else if (region == "source") write.lane = false;
        else throw std::runtime_error(where(path, number) + "unknown region '" + region + "'");
        if (!hex_field(offset, 6, write.offset)) throw std::runtime_error(where(path, number) + "offset is not 6 hex digits");
        if (!hex_field(data, 8, write.data)) throw std::runtime_error(where(path, number) + "data is not 8 hex digits");
        writes.push_back(write);
    }
    if (writes.empty()) throw std::runtime_error(path + ": holds no writes");
    return writes;
}

std::string load_image(const std::vector<ImageWrite>& image, Lane& lane, SourceGenerator& sources)
{
    for (const ImageWrite& write : image) {
        Status status = write.lane ? lane.write(write.offset, write.data) : sources.write(write.offset, write.data);
        if (status != kOk) {
            char text[128];
            std::snprintf(text, sizeof text, "image line %d: %s write at %06X refused with status 0x%02X", write.line,
                          write.lane ? "lane" : "source", write.offset, status);
            return text;
        }
    }
    return "";
}

// ----------------------------------------------------------------------------
// Gate waveform
// ----------------------------------------------------------------------------
std::vector<GateChange> read_gates(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw std::runtime_error(path + ": cannot open");
    std::vector<GateChange> changes;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        size_t first = line.find_first_not_of(" \t");
        if (first == std::string::npos || line[first] == '#') continue;
        std::istringstream fields(line);
        std::string time, vector, extra;
        fields >> time >> vector;
        if (fields >> extra || vector.empty()) throw std::runtime_error(where(path, number) + "expects two fields");
        for (char ch : time)
            if (!std::isdigit(static_cast<unsigned char>(ch)))
                throw std::runtime_error(where(path, number) + "time is not a whole number of picoseconds");
        uint32_t gates = 0;
        if (!hex_field(vector, 2, gates)) throw std::runtime_error(where(path, number) + "vector is not 2 hex digits");
        GateChange change{std::stoll(time), uint8_t(gates)};
        if (changes.empty() && change.time_ps != 0) throw std::runtime_error(where(path, number) + "first line is not at 0 ps");
        if (!changes.empty() && change.time_ps < changes.back().time_ps)
            throw std::runtime_error(where(path, number) + "times are not sorted");
        changes.push_back(change);
    }
    if (changes.empty()) throw std::runtime_error(path + ": holds no lines");
    return changes;
}

// ----------------------------------------------------------------------------
// Metadata legs
// ----------------------------------------------------------------------------
std::vector<Leg> read_legs(const std::string& meta_path)
{
    std::string text = read_text(meta_path);
    Json meta = JsonParser(text).parse();
    if (meta.kind != Json::kObject) throw std::runtime_error(meta_path + ": is not a JSON object");
    const Json* legs = meta.find("legs");
    std::vector<Leg> result;
    if (!legs || legs->kind == Json::kNull) return result;
    if (legs->kind != Json::kArray) throw std::runtime_error(meta_path + ": legs is not a list");

    // A leg is a pair of gate numbers, as a list or as an object with two gate fields.
    for (const Json& leg : legs->items) {
        int first = -1, second = -1;
        bool ok = false;
        if (leg.kind == Json::kArray && leg.items.size() == 2)
            ok = gate_number(leg.items[0], first) && gate_number(leg.items[1], second);
        else if (leg.kind == Json::kObject) {
            static const char* const kPairs[][2] = {{"high", "low"}, {"upper", "lower"}, {"gate_high", "gate_low"},
                                                    {"first", "second"}, {"a", "b"}};
            for (const auto& pair : kPairs) {
                const Json* a = leg.find(pair[0]);
                const Json* b = leg.find(pair[1]);
                if (a && b) {
                    ok = gate_number(*a, first) && gate_number(*b, second);
                    break;
                }
            }
            const Json* gates = leg.find("gates");
            if (!ok && gates && gates->kind == Json::kArray && gates->items.size() == 2)
                ok = gate_number(gates->items[0], first) && gate_number(gates->items[1], second);
        }
        if (!ok) throw std::runtime_error(meta_path + ": a leg is not a pair of gate numbers");
        result.push_back({first, second});
    }
    return result;
}

}  // namespace grassbird
