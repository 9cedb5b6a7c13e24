// Host script parser

#include <cctype>
#include <istream>
#include <map>
#include <sstream>

#include "engine.h"

namespace pilcomayo {

namespace {

struct Syntax {
    CommandKind kind;
    size_t min_args;
    size_t max_args;
};

const std::map<std::string, Syntax> &syntax_table()
{
    static const std::map<std::string, Syntax> table = {
        {"reg_write", {CommandKind::reg_write, 2, 1u << 20}},
        {"reg_read", {CommandKind::reg_read, 1, 1}},
        {"reg_read_replay", {CommandKind::reg_read_replay, 1, 1}},
        {"force_reg_read", {CommandKind::force_reg_read, 1, 1}},
        {"list_start", {CommandKind::list_start, 0, 0}},
        {"list_data", {CommandKind::list_data, 1, 1u << 20}},
        {"list_end", {CommandKind::list_end, 0, 0}},
        {"tex_data", {CommandKind::tex_data, 2, 1u << 20}},
        {"sync", {CommandKind::sync, 0, 0}},
        {"wait_complete", {CommandKind::wait_complete, 0, 0}},
        {"silent", {CommandKind::silent, 1, 1}},
        {"force_list_data", {CommandKind::force_list_data, 0, 1u << 20}},
        {"cut_transfer", {CommandKind::cut_transfer, 1, 1}},
        {"stall_sclk", {CommandKind::stall_sclk, 1, 1}},
        {"reset_pin", {CommandKind::reset_pin, 0, 0}},
        {"reset_domain", {CommandKind::reset_domain, 1, 1}},
        {"frames", {CommandKind::frames, 1, 1}},
        {"pause", {CommandKind::pause, 1, 1}},
    };
    return table;
}

bool parse_hex(const std::string &token, uint64_t &value)
{
    if (token.empty() || token.size() > 16)
        return false;
    value = 0;
    for (char c : token) {
        if (!std::isxdigit(static_cast<unsigned char>(c)))
            return false;
        int digit = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : (std::tolower(c) - 'a' + 10);
        value = (value << 4) | static_cast<uint64_t>(digit);
    }
    return true;
}

// Largest value of each argument position
uint64_t argument_limit(CommandKind kind, size_t index)
{
    switch (kind) {
    case CommandKind::reg_write: return index == 0 ? 0xFFFF : 0xFFFFFFFFull;
    case CommandKind::reg_read:
    case CommandKind::reg_read_replay:
    case CommandKind::force_reg_read: return 0xFFFF;
    case CommandKind::list_data:
    case CommandKind::force_list_data: return 0xFFFFFFFFull;
    case CommandKind::tex_data: return index == 0 ? 0xFFFFFF : ~0ull;
    case CommandKind::reset_domain: return 4;
    default: return 0xFFFFFFFFull;
    }
}

} // namespace

bool parse_script(std::istream &in, std::vector<Command> &commands, std::string &error)
{
    std::string text;
    int line_number = 0;
    while (std::getline(in, text)) {
        ++line_number;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream tokens(text);
        std::string name;
        if (!(tokens >> name))
            continue;

        // Place a transfer against the render frame start. Only the testbench
        // acts on it, because the model takes every transfer before the next
        // frame start anyway.
        if (name == "place_before" || name == "place_after") {
            std::string token;
            uint64_t value;
            size_t count = 0;
            while (tokens >> token) {
                if (!parse_hex(token, value) || value > 0xFFFFF) {
                    error = "line " + std::to_string(line_number) + ": '" + token + "' is not a cycle count";
                    return false;
                }
                ++count;
            }
            if (count != 1) {
                error = "line " + std::to_string(line_number) + ": wrong number of arguments for " + name;
                return false;
            }
            continue;
        }

        auto entry = syntax_table().find(name);
        if (entry == syntax_table().end()) {
            error = "line " + std::to_string(line_number) + ": unknown command '" + name + "'";
            return false;
        }
        Command command;
        command.kind = entry->second.kind;
        command.line = line_number;
        std::string token;
        while (tokens >> token) {
            uint64_t value;
            if (!parse_hex(token, value)) {
                error = "line " + std::to_string(line_number) + ": '" + token + "' is not a hexadecimal number";
                return false;
            }
            if (value > argument_limit(command.kind, command.args.size())) {
                error = "line " + std::to_string(line_number) + ": " + token + " is out of range for " + name;
                return false;
            }
            command.args.push_back(value);
        }
        if (command.args.size() < entry->second.min_args || command.args.size() > entry->second.max_args) {
            error = "line " + std::to_string(line_number) + ": wrong number of arguments for " + name;
            return false;
        }
        commands.push_back(command);
    }
    return true;
}

} // namespace pilcomayo
