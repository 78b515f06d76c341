#pragma once

#include <cmath>
#include <vector>

namespace pk::physical {

struct Point {
  double x = 0, y = 0;
};

inline double manhattan(const Point& a, const Point& b) { return std::fabs(a.x - b.x) + std::fabs(a.y - b.y); }

double half_perimeter(const std::vector<Point>& points);

// Rectilinear Steiner estimate: exact up to three points, else the shorter of
// the rectilinear spanning tree and the best single-trunk tree.
double steiner_length(const std::vector<Point>& points);

}  // namespace pk::physical
