// Conversions between model and reference values
#pragma once

#include <cstdint>
#include <random>
#include <string>
#include <vector>

#include "check.h"
#include "engine.h"
#include "reference.h"

namespace mtest {

namespace model = pilcomayo;
namespace ref = reference;

model::ScreenVertex to_model(const ref::Screen &screen);
model::ViewVertex to_model(const ref::View &view);
model::Span to_model(const ref::Span &span);
model::TextureState texture_of(const ref::State &state);
model::MaterialState material_of(const ref::State &state);
ref::Span from_model(const model::Span &span);
ref::Record from_model(const model::Record &record);

void compare_view(const model::ViewVertex &actual, const ref::View &expected, const std::string &context);
void compare_record(const model::Record &actual, const ref::Record &expected, const std::string &context);
void compare_span(const model::Span &actual, const ref::Span &expected, const std::string &context);

// List words
uint32_t vertex_word0(int nx, int ny, int nz);
void add_vertex(std::vector<uint32_t> &list, int x, int y, int z, int u = 0, int v = 0, int nx = 0, int ny = 0,
                int nz = 0);
void add_triangle(std::vector<uint32_t> &list, int i0, int i1, int i2);
void add_matrix(std::vector<uint32_t> &list, const int m[3][3], const int32_t t[3]);
void add_texture(std::vector<uint32_t> &list, int format, int clamp_u, int clamp_v, int width_code, int height_code,
                 int bank, int alpha_test, uint32_t base);
void add_material(std::vector<uint32_t> &list, int toon, int fog, int edge_index, int cull_back, int cull_front,
                  int polygon_id = 0, int shadow = 0);

// Screen placement: a view matrix that puts object (x, y) at subpixel (6400 + x - 1, 3840 - y + 1)
void add_flat_view(std::vector<uint32_t> &list);

// Host scripts
std::string hex(uint64_t value);
std::string list_data_script(const std::vector<uint32_t> &words);
std::string list_script(const std::vector<uint32_t> &words);
bool run_script(const std::string &name, const std::string &script, int lines, int lines_total, std::string &dir);
std::vector<std::string> read_lines(const std::string &path);
bool read_frame(const std::string &dir, int capture, int lines, std::vector<uint32_t> &rgb);

} // namespace mtest
