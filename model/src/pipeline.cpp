// Span pipeline

#include "pipeline.h"

#include <algorithm>

namespace pilcomayo {

namespace {

struct ReciprocalTable {
    uint32_t entry[512];
    ReciprocalTable()
    {
        for (int k = 0; k < 512; ++k)
            entry[k] = static_cast<uint32_t>(floordiv(1ll << 28, 1025 + 2 * k));
    }
};

const ReciprocalTable table;

const int64_t ACC_MASK = (1ll << 48) - 1;

int64_t wrap48(int64_t a) { return wrap_signed(a, 48); }

} // namespace

uint32_t reciprocal_table(int k) { return table.entry[k & 511]; }

Reciprocal reciprocal(uint32_t q)
{
    Reciprocal out;
    out.s = lzc24(q);
    uint64_t m = ((static_cast<uint64_t>(q) << out.s) >> 6) & 0x3FFFF;
    int k = static_cast<int>((m >> 8) & 511);
    int64_t r0 = table.entry[k];
    int64_t e = ((1ll << 36) - static_cast<int64_t>(m) * r0) >> 18;
    int64_t r = (r0 * e) >> 17;
    out.r = static_cast<uint32_t>(std::min<int64_t>(r, (1 << 18) - 1));
    return out;
}

PixelSample sample_accumulators(int64_t Q, int64_t U, int64_t V, int64_t I, uint32_t ps)
{
    PixelSample p;
    p.Q = Q;
    p.U = U;
    p.V = V;
    p.I = I;
    p.q = static_cast<uint32_t>(clamp64(Q >> 16, 1, (1 << 24) - 1));
    p.u = static_cast<int32_t>(clamp64(U >> 16, -(1 << 23), (1 << 23) - 1));
    p.v = static_cast<int32_t>(clamp64(V >> 16, -(1 << 23), (1 << 23) - 1));
    p.i = static_cast<uint32_t>(clamp64(I >> 16, 0, 255));
    p.depth = p.q >> ps;
    p.recip = reciprocal(p.q);
    int shift = 25 - p.recip.s;
    p.u16 = (static_cast<int64_t>(p.u) * p.recip.r) >> shift;
    p.v16 = (static_cast<int64_t>(p.v) * p.recip.r) >> shift;
    p.tu = p.u16 >> 4;
    p.tv = p.v16 >> 4;
    return p;
}

PixelSample sample_pixel(const Span &span, int64_t n)
{
    // Wrapping is a ring map, so n additions equal one multiply
    int64_t Q = wrap48(static_cast<int64_t>((static_cast<uint64_t>(span.Q_start) +
                                             static_cast<uint64_t>(n) * static_cast<uint64_t>(span.dQdx)) & ACC_MASK));
    int64_t U = wrap48(static_cast<int64_t>((static_cast<uint64_t>(span.U_start) +
                                             static_cast<uint64_t>(n) * static_cast<uint64_t>(span.dUdx)) & ACC_MASK));
    int64_t V = wrap48(static_cast<int64_t>((static_cast<uint64_t>(span.V_start) +
                                             static_cast<uint64_t>(n) * static_cast<uint64_t>(span.dVdx)) & ACC_MASK));
    int64_t I = wrap48(static_cast<int64_t>((static_cast<uint64_t>(span.I_start) +
                                             static_cast<uint64_t>(n) * static_cast<uint64_t>(span.dIdx)) & ACC_MASK));
    return sample_accumulators(Q, U, V, I, span.ps);
}

BlockShape block_shape(uint32_t format)
{
    BlockShape shape;
    switch (format) {
    case 1: shape.width_log2 = 1; shape.height_log2 = 1; break;
    case 2: shape.width_log2 = 2; shape.height_log2 = 1; break;
    case 3: shape.width_log2 = 2; shape.height_log2 = 2; break;
    default: break;
    }
    return shape;
}

int64_t wrap_coordinate(int64_t t, int64_t size, bool clamp)
{
    if (clamp)
        return clamp64(t, 0, size - 1);
    return t & (size - 1);
}

TexelAddress texel_address(const Span &span, int64_t tu, int64_t tv)
{
    int64_t width = 8ll << span.width_code;
    int64_t height = 8ll << span.height_code;
    int64_t u = wrap_coordinate(tu, width, span.clamp_u != 0);
    int64_t v = wrap_coordinate(tv, height, span.clamp_v != 0);
    BlockShape shape = block_shape(span.format);
    int64_t stride = width >> shape.width_log2;

    TexelAddress address;
    address.word = static_cast<uint32_t>((span.base + (v >> shape.height_log2) * stride + (u >> shape.width_log2)) &
                                         (TEXTURE_WORDS - 1));
    switch (span.format) {
    case 1: address.index = static_cast<int>(2 * (v & 1) + (u & 1)); break;
    case 2: address.index = static_cast<int>(4 * (v & 1) + (u & 3)); break;
    case 3: address.index = static_cast<int>(4 * (v & 3) + (u & 3)); break;
    default: address.index = 0; break;
    }
    return address;
}

uint16_t texel_value(uint32_t format, uint64_t word, int index, const uint16_t *palette, uint32_t bank)
{
    switch (format) {
    case 1: return static_cast<uint16_t>(word >> (16 * index));
    case 2: return palette[(word >> (8 * index)) & 0xFF];
    case 3: return palette[(16 * bank + ((word >> (4 * index)) & 0xF)) & 0xFF];
    default: return 0xFFFF;
    }
}

uint64_t pack_pixel(const LinePixel &p)
{
    return (static_cast<uint64_t>(p.color) & 0x7FFF) | (static_cast<uint64_t>(p.i & 0xFF) << 15) |
           (static_cast<uint64_t>(p.toon & 1) << 23) | (static_cast<uint64_t>(p.fog & 1) << 24) |
           (static_cast<uint64_t>(p.edge & 3) << 25) | (static_cast<uint64_t>(p.cover & 1) << 27) |
           (static_cast<uint64_t>(p.stencil & 1) << 28) | (static_cast<uint64_t>(p.depth & 0xFFFFFF) << 29) |
           (static_cast<uint64_t>(p.id & 0x7FF) << 53);
}

LinePixel unpack_pixel(uint64_t bits)
{
    LinePixel p;
    p.color = bits & 0x7FFF;
    p.i = (bits >> 15) & 0xFF;
    p.toon = (bits >> 23) & 1;
    p.fog = (bits >> 24) & 1;
    p.edge = (bits >> 25) & 3;
    p.cover = (bits >> 27) & 1;
    p.stencil = (bits >> 28) & 1;
    p.depth = (bits >> 29) & 0xFFFFFF;
    p.id = (bits >> 53) & 0x7FF;
    return p;
}

void TexelCache::invalidate()
{
    for (auto &tag : tag_)
        tag = -1;
}

bool TexelCache::lookup(uint32_t word)
{
    int line = word & (CACHE_LINES - 1);
    int32_t tag = static_cast<int32_t>(word >> CACHE_INDEX_BITS);
    ++fragments;
    if (touched)
        (*touched)[word] = 1;
    if (tag_[line] == tag)
        return true;
    tag_[line] = tag;
    ++words;
    return false;
}

bool shade_fragment(const Span &span, const PixelSample &sample, uint32_t x, const uint64_t *texture,
                    const uint16_t *palette, TexelCache *cache, uint64_t *line)
{
    uint16_t texel = 0xFFFF;
    if (span.format != 0) {
        TexelAddress address = texel_address(span, sample.tu, sample.tv);
        if (cache)
            cache->lookup(address.word);
        texel = texel_value(span.format, texture[address.word], address.index, palette, span.palette_bank);
    }
    if (span.alpha_test && !(texel & 0x8000))
        return false;

    uint64_t stored = line[x];
    uint32_t stored_depth = static_cast<uint32_t>((stored >> 29) & 0xFFFFFF);

    // Test a shadow with its depth offset, then mark the stored surface and
    // leave the rest of the pixel alone
    if (span.shadow) {
        uint32_t offset_depth = sample.depth + (sample.depth >> 8);
        if (offset_depth < stored_depth)
            return false;
        line[x] = stored | STENCIL_BIT;
        return true;
    }

    if (sample.depth < stored_depth)
        return false;

    LinePixel pixel;
    pixel.color = texel & 0x7FFF;
    pixel.i = sample.i;
    pixel.toon = span.toon;
    pixel.fog = span.fog;
    pixel.edge = span.edge_index;
    pixel.cover = 1;
    pixel.depth = sample.depth;
    pixel.id = span.id;
    line[x] = pack_pixel(pixel);
    return true;
}

void render_span(const Span &span, const uint64_t *texture, const uint16_t *palette, TexelCache *cache,
                 uint64_t *line)
{
    int64_t Q = span.Q_start;
    int64_t U = span.U_start;
    int64_t V = span.V_start;
    int64_t I = span.I_start;
    for (uint32_t x = span.x_first; x < span.x_end; ++x) {
        PixelSample sample = sample_accumulators(Q, U, V, I, span.ps);
        shade_fragment(span, sample, x, texture, palette, cache, line);
        Q = wrap48(Q + span.dQdx);
        U = wrap48(U + span.dUdx);
        V = wrap48(V + span.dVdx);
        I = wrap48(I + span.dIdx);
    }
}

} // namespace pilcomayo
