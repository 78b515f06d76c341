#include "physical/geometry.h"

#include <algorithm>
#include <limits>

namespace pk::physical {

double half_perimeter(const std::vector<Point>& points) {
  if (points.size() < 2) return 0;
  double x0 = points[0].x, x1 = x0, y0 = points[0].y, y1 = y0;
  for (const auto& point : points) {
    x0 = std::min(x0, point.x);
    x1 = std::max(x1, point.x);
    y0 = std::min(y0, point.y);
    y1 = std::max(y1, point.y);
  }
  return (x1 - x0) + (y1 - y0);
}

namespace {

double spanning_tree(const std::vector<Point>& points) {
  size_t count = points.size();
  std::vector<double> distance(count, std::numeric_limits<double>::infinity());
  std::vector<bool> done(count, false);
  distance[0] = 0;
  double total = 0;
  for (size_t step = 0; step < count; ++step) {
    size_t best = count;
    for (size_t i = 0; i < count; ++i)
      if (!done[i] && (best == count || distance[i] < distance[best])) best = i;
    done[best] = true;
    total += distance[best];
    for (size_t i = 0; i < count; ++i)
      if (!done[i]) distance[i] = std::min(distance[i], manhattan(points[best], points[i]));
  }
  return total;
}

// Trunk at the median coordinate, one straight branch per point.
double trunk_tree(const std::vector<Point>& points, bool horizontal) {
  std::vector<double> across;
  double lo = std::numeric_limits<double>::infinity(), hi = -lo;
  for (const auto& point : points) {
    double along = horizontal ? point.x : point.y;
    lo = std::min(lo, along);
    hi = std::max(hi, along);
    across.push_back(horizontal ? point.y : point.x);
  }
  std::nth_element(across.begin(), across.begin() + across.size() / 2, across.end());
  double median = across[across.size() / 2];
  double total = hi - lo;
  for (const auto& point : points) total += std::fabs((horizontal ? point.y : point.x) - median);
  return total;
}

}  // namespace

double steiner_length(const std::vector<Point>& points) {
  if (points.size() < 2) return 0;
  if (points.size() <= 3) return half_perimeter(points);
  double best = std::min(trunk_tree(points, true), trunk_tree(points, false));
  if (points.size() <= 64) best = std::min(best, spanning_tree(points));
  return best;
}

}  // namespace pk::physical
