// Shadow flag plumbing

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

} // namespace mtest
