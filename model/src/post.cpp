// Render state and post-processing

#include "post.h"

#include <algorithm>

#include "pipeline.h"

namespace pilcomayo {

bool RenderState::valid(uint32_t a)
{
    return a <= 0x005 || (a >= 0x008 && a <= 0x00B) || (a >= 0x010 && a <= 0x04F) || (a >= 0x0F0 && a <= 0x1EF);
}

void RenderState::write(uint32_t a, uint32_t data)
{
    if (a == 0x000)
        bg_color = data & 0xFFFFFF;
    else if (a == 0x001)
        fog_color = data & 0xFFFFFF;
    else if (a == 0x002)
        fog_control = data & 0x1F01;
    else if (a == 0x003)
        fog_start = data & 0xFFFFFF;
    else if (a == 0x004)
        edge_control = data & 3;
    else if (a == 0x005)
        shadow_level = data & 0x3F3F3F;
    else if (a >= 0x008 && a <= 0x00B)
        edge_color[a - 0x008] = data & 0xFFFFFF;
    else if (a >= 0x010 && a <= 0x02F)
        toon[a - 0x010] = data & 0xFF;
    else if (a >= 0x030 && a <= 0x04F)
        fog_table[a - 0x030] = data & 0xFF;
    else if (a >= 0x0F0 && a <= 0x1EF)
        palette[a - 0x0F0] = static_cast<uint16_t>(data & 0xFFFF);
}

uint32_t RenderState::read(uint32_t a) const
{
    if (a == 0x000)
        return bg_color;
    if (a == 0x001)
        return fog_color;
    if (a == 0x002)
        return fog_control;
    if (a == 0x003)
        return fog_start;
    if (a == 0x004)
        return edge_control;
    if (a == 0x005)
        return shadow_level;
    if (a >= 0x008 && a <= 0x00B)
        return edge_color[a - 0x008];
    if (a >= 0x010 && a <= 0x02F)
        return toon[a - 0x010];
    if (a >= 0x030 && a <= 0x04F)
        return fog_table[a - 0x030];
    if (a >= 0x0F0 && a <= 0x1EF)
        return palette[a - 0x0F0];
    return 0;
}

namespace {

struct Color {
    uint32_t c[3];  // red, green, blue
};

Color split(uint32_t rgb) { return Color{{(rgb >> 16) & 0xFF, (rgb >> 8) & 0xFF, rgb & 0xFF}}; }

uint32_t join(const Color &color) { return (color.c[0] << 16) | (color.c[1] << 8) | color.c[2]; }

uint32_t expand5(uint32_t c) { return (c << 3) | (c >> 2); }

Color lit_color(const RenderState &state, uint64_t bits)
{
    LinePixel p = unpack_pixel(bits);
    if (!p.cover)
        return split(state.bg_color);
    uint32_t ie = p.toon ? state.toon[p.i >> 3] : p.i;
    Color out;
    out.c[0] = (expand5(p.color & 31) * (ie + 1)) >> 8;
    out.c[1] = (expand5((p.color >> 5) & 31) * (ie + 1)) >> 8;
    out.c[2] = (expand5((p.color >> 10) & 31) * (ie + 1)) >> 8;

    // Shade a covered pixel under a shadow
    if (p.stencil) {
        Color level = split(state.shadow_level & 0x3F3F3F);
        for (int k = 0; k < 3; ++k)
            out.c[k] = (out.c[k] * std::min<uint32_t>(level.c[k], 32)) >> 5;
    }
    return out;
}

} // namespace

void post_line(const RenderState &state, const uint64_t *line, const uint64_t *below, uint32_t *rgb)
{
    const int width = 800;
    Color lit[width];
    Color lit_below[width];
    for (int x = 0; x < width; ++x) {
        lit[x] = lit_color(state, line[x]);
        if (below)
            lit_below[x] = lit_color(state, below[x]);
    }

    bool edge_marking = state.edge_control & 1;
    bool antialias = (state.edge_control >> 1) & 1;
    bool fog = state.fog_control & 1;
    int fog_shift = static_cast<int>((state.fog_control >> 8) & 31);
    Color fog_color = split(state.fog_color);

    for (int x = 0; x < width; ++x) {
        LinePixel p = unpack_pixel(line[x]);
        bool has_right = x + 1 < width;
        bool has_down = below != nullptr;
        LinePixel r = has_right ? unpack_pixel(line[x + 1]) : LinePixel();
        LinePixel d = has_down ? unpack_pixel(below[x]) : LinePixel();

        // Edge marking
        Color c = lit[x];
        if (edge_marking && p.cover) {
            bool edge = false;
            if (has_right && (!r.cover || r.id != p.id) && p.depth >= r.depth)
                edge = true;
            if (has_down && (!d.cover || d.id != p.id) && p.depth >= d.depth)
                edge = true;
            if (edge)
                c = split(state.edge_color[p.edge]);
        }

        // Antialiasing
        if (antialias) {
            bool h = has_right && (r.cover != p.cover || r.id != p.id);
            bool v = has_down && (d.cover != p.cover || d.id != p.id);
            for (int k = 0; k < 3; ++k) {
                if (h && v)
                    c.c[k] = (2 * c.c[k] + lit[x + 1].c[k] + lit_below[x].c[k]) >> 2;
                else if (h)
                    c.c[k] = (3 * c.c[k] + lit[x + 1].c[k]) >> 2;
                else if (v)
                    c.c[k] = (3 * c.c[k] + lit_below[x].c[k]) >> 2;
            }
        }

        // Fog
        if (fog && p.cover && p.fog) {
            int64_t index = clamp64((static_cast<int64_t>(state.fog_start) - p.depth) >> fog_shift, 0, 31);
            uint32_t f = std::min<uint32_t>(state.fog_table[index], 128);
            for (int k = 0; k < 3; ++k)
                c.c[k] = (c.c[k] * (128 - f) + fog_color.c[k] * f) >> 7;
        }
        rgb[x] = join(c);
    }
}

} // namespace pilcomayo
