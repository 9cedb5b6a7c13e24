// Shadow flag and SHADOW_LEVEL plumbing

#include <filesystem>
#include <sstream>

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "shadow_fields";

// One triangle in the default view over lines 0 to 38, drawn ordinary and then as a shadow
std::vector<uint32_t> flagged_list()
{
    std::vector<uint32_t> list;
    add_vertex(list, -500, 610, 1000, 0, 0, 0, 0, -127);
    add_vertex(list, 500, 610, 1000, 0, 0, 0, 0, -127);
    add_vertex(list, 0, 500, 1000, 0, 0, 0, 0, -127);
    for (int shadow : {0, 1}) {
        add_material(list, 1, 1, 2, 0, 0, 0x155, shadow);
        add_triangle(list, 0, 1, 2);
    }
    return list;
}

const uint32_t record_shadow[2] = {0, 1};

model::ListHalf build(const std::vector<uint32_t> &list, int lines)
{
    model::ListBuilder builder;
    builder.start(0, lines);
    for (uint32_t word : list)
        builder.feed(word);
    CHECK_EQ(static_cast<int>(builder.finish()), static_cast<int>(model::ParseError::none));
    return builder.half();
}

// Clear the link and the shadow flag, which are all that differ between the two records
std::string record_without_flag(const model::Record &record)
{
    model::BitVector bits = model::pack_record(record);
    bits.put(0, 13, 0);
    bits.put(802, 1, 0);
    return bits.hex();
}

std::string script(const std::string &writes)
{
    return "sync\nlist_start\n" + writes + list_data_script(flagged_list()) + "list_end\nwait_complete\nsync\n";
}

std::vector<model::Command> parse(const std::string &text)
{
    std::istringstream in(text);
    std::vector<model::Command> commands;
    std::string error;
    CHECK(model::parse_script(in, commands, error), "script parses: " + error);
    return commands;
}

model::Options short_options(const std::string &name, bool dump)
{
    model::Options options;
    options.lines = 48;
    options.lines_total = 93;
    options.out_dir = output_dir() + "/" + name;
    std::filesystem::remove_all(options.out_dir);
    if (dump)
        options.dump_dir = options.out_dir + "/dump";
    return options;
}

} // namespace

MTEST(group, material_shadow_flag)
{
    // Decode bit 17 alone, leaving the other material fields as they are
    const uint32_t plain[] = {0x06000000u | 1 | (2 << 2) | (1 << 4) | (0x2AB << 6)};
    const uint32_t flagged[] = {plain[0] | (1u << 17)};
    model::ListState state;
    model::apply_state_record(state, plain);
    CHECK_EQ(state.material.shadow, 0u);
    model::apply_state_record(state, flagged);
    CHECK_EQ(state.material.shadow, 1u);
    CHECK_EQ(state.material.toon, 1u);
    CHECK_EQ(state.material.edge_index, 2u);
    CHECK_EQ(state.material.cull_back, 1u);
    CHECK_EQ(state.material.polygon_id, 0x2ABu);
    model::apply_state_record(state, plain);
    CHECK_EQ(state.material.shadow, 0u);

    // Carry the flag into each record at bit 802, in the zero remainder after dIdy
    model::ListHalf half = build(flagged_list(), 480);
    CHECK_EQ(half.records.size(), 2u);
    for (size_t r = 0; r < half.records.size() && r < 2; ++r) {
        std::string context = "record " + std::to_string(r);
        CHECK_EQ_AT(half.records[r].shadow, record_shadow[r], context);
        model::BitVector bits = model::pack_record(half.records[r]);
        CHECK_EQ_AT(bits.width(), model::RECORD_BITS, context);
        CHECK_EQ_AT(bits.get(802, 1), static_cast<uint64_t>(record_shadow[r]), context + " bit 802");
        CHECK_EQ_AT(bits.get(803, 61), 0u, context + " remainder");
        CHECK_EQ_AT(model::unpack_record(bits).shadow, record_shadow[r], context + " unpacked");
        CHECK_EQ_AT(record_without_flag(half.records[r]), record_without_flag(half.records[0]), context);
    }
}

MTEST(group, span_shadow_flag)
{
    model::ListHalf half = build(flagged_list(), 480);
    model::Walker walker;
    walker.begin_frame(&half, 480);
    std::vector<model::Span> spans;
    std::vector<int32_t> record_of;
    int flagged = 0;
    for (int pair = 0; pair < 240; ++pair) {
        walker.walk_pair(pair, spans, &record_of);
        for (size_t n = 0; n < spans.size(); ++n) {
            const model::Span &span = spans[n];
            std::string context = "pair " + std::to_string(pair) + " span " + std::to_string(n);
            CHECK_EQ_AT(span.shadow, record_shadow[record_of[n]], context);
            flagged += span.shadow ? 1 : 0;

            // Append the flag at bit 451, so the older 451 bits and the 113 hex digits stay
            model::BitVector bits = model::pack_span(span);
            CHECK_EQ_AT(bits.width(), 452, context);
            CHECK_EQ_AT(bits.hex().size(), 113u, context);
            CHECK_EQ_AT(bits.get(451, 1), static_cast<uint64_t>(span.shadow), context + " bit 451");
            CHECK_EQ_AT(model::unpack_span(bits).shadow, span.shadow, context + " unpacked");

            // The shadow span is the ordinary span of its line with only the flag set
            if (span.shadow) {
                for (size_t k = 0; k < n; ++k)
                    if (record_of[k] == 0 && spans[k].y == span.y) {
                        bits.put(451, 1, 0);
                        CHECK_EQ_AT(bits.hex(), model::pack_span(spans[k]).hex(), context + " against the ordinary span");
                    }
            }
        }
    }
    note("shadow spans " + std::to_string(flagged));
    CHECK(flagged > 10, "shadow spans walked");
}

MTEST(group, shadow_level_register)
{
    // Reset value and mask of the render state entry at 0x005
    model::RenderState state;
    CHECK(model::RenderState::valid(0x005), "SHADOW_LEVEL is render state");
    CHECK_EQ(state.shadow_level, 0x101010u);
    CHECK_EQ(state.read(0x005), 0x101010u);
    state.write(0x005, 0xFFFFFFFFu);
    CHECK_EQ(state.read(0x005), 0x3F3F3Fu);

    // Refuse a write outside a list, take one through the log and show it after the swap
    model::Engine engine(short_options("shadow_level", false));
    for (const model::Command &command : parse("sync\nreg_write 15 0a0b0c\n"))
        engine.execute(command);
    CHECK_EQ(engine.read_register(0x0015).value, 0x101010u);
    CHECK_EQ(engine.read_register(0x0002).value & 0x100u, 0x100u);
    for (const model::Command &command : parse("list_start\nreg_write 15 ff201008\n"))
        engine.execute(command);
    CHECK_EQ(engine.read_register(0x0015).value, 0x101010u);
    for (const model::Command &command : parse(list_data_script(flagged_list()) + "list_end\nwait_complete\nsync\n"))
        engine.execute(command);
    model::RegisterValue shown = engine.read_register(0x0015);
    CHECK(shown.known, "SHADOW_LEVEL read is exact");
    CHECK_EQ(shown.value, 0x201008u);
    CHECK_EQ(engine.displayed().shadow_level, 0x201008u);

    // Return to the reset value with the pin reset
    for (const model::Command &command : parse("reset_pin\nsync\n"))
        engine.execute(command);
    CHECK_EQ(engine.read_register(0x0015).value, 0x101010u);
}

MTEST(group, dumps_carry_shadow_flag)
{
    model::Options options = short_options("shadow_dumps", true);
    model::Engine engine(options);
    CHECK(engine.run(parse(script("reg_write 15 081018\n") + "frames 1\n")), "run writes its outputs");

    // Records: bit 802 of each record
    std::vector<std::string> records = read_lines(options.dump_dir + "/records.hex");
    CHECK_EQ(records.size(), 2u);
    for (size_t r = 0; r < records.size() && r < 2; ++r) {
        std::istringstream fields(records[r]);
        std::string list, index, bucket, vector;
        fields >> list >> index >> bucket >> vector;
        model::BitVector bits(model::RECORD_BITS);
        CHECK(bits.from_hex(vector), "record " + std::to_string(r) + " parses");
        CHECK_EQ_AT(bits.get(802, 1), static_cast<uint64_t>(record_shadow[r]), "record " + std::to_string(r));
    }

    // Spans: bit 451 in the top digit, never in a pair end item
    int flagged = 0, ordinary = 0, ends = 0;
    for (const std::string &line : read_lines(options.dump_dir + "/spans.hex")) {
        std::istringstream fields(line);
        std::string capture, pair, kind, vector;
        fields >> capture >> pair >> kind >> vector;
        model::BitVector bits(model::SPAN_BITS);
        CHECK(vector.size() == 113 && bits.from_hex(vector), "span line parses: " + line.substr(0, 12));
        if (kind == "1") {
            ++ends;
            CHECK_EQ_AT(bits.get(451, 1), 0u, "pair end " + pair);
        } else {
            (bits.get(451, 1) ? flagged : ordinary)++;
        }
    }
    note("spans.hex: " + std::to_string(flagged) + " shadow, " + std::to_string(ordinary) + " ordinary, " +
         std::to_string(ends) + " pair ends");
    CHECK_EQ(ends, 24);
    CHECK(flagged > 0 && ordinary == flagged, "one shadow span for every ordinary one");

    // Render state: SHADOW_LEVEL at 0x005 as displayed
    bool level_listed = false;
    for (const std::string &line : read_lines(options.dump_dir + "/state.hex"))
        if (line == "0000 005 081018")
            level_listed = true;
    CHECK(level_listed, "state.hex lists 005 081018");

    // Line buffer: the stencil bit of the shadow over its own surface reaches the pixel dump
    int stencil = 0;
    for (const std::string &line : read_lines(options.dump_dir + "/lines.hex")) {
        uint64_t pixel = std::stoull(line.substr(line.size() - 16), nullptr, 16);
        stencil += (pixel & model::STENCIL_BIT) ? 1 : 0;
    }
    note("lines.hex: " + std::to_string(stencil) + " pixels with the stencil bit");
    CHECK(stencil > 0, "stencil bits in lines.hex");
}

} // namespace mtest
