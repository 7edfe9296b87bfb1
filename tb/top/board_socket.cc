#include <arpa/inet.h>
#include <fcntl.h>
#include <netinet/in.h>
#include <netinet/tcp.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <cerrno>
#include <cstdio>
#include <cstring>
#include <deque>
#include <vector>

namespace {

constexpr int kWaiting = 0;
constexpr int kConnected = 1;
constexpr int kClosed = 2;
constexpr int kFailed = 3;

int listener = -1;
int connection = -1;
int state = kWaiting;
std::deque<unsigned char> from_host;
std::vector<unsigned char> to_host;
long long bytes_in;
long long bytes_out;

void fail(const char* what) {
  std::fprintf(stderr, "board: %s: %s\n", what, std::strerror(errno));
  state = kFailed;
}

void close_connection() {
  if (connection >= 0) close(connection);
  if (listener >= 0) close(listener);
  connection = -1;
  listener = -1;
  if (state != kFailed) state = kClosed;
}

void take_connection() {
  int socket_fd = accept(listener, nullptr, nullptr);
  if (socket_fd < 0) {
    if (errno != EAGAIN && errno != EWOULDBLOCK) fail("accept");
    return;
  }
  fcntl(socket_fd, F_SETFL, fcntl(socket_fd, F_GETFL) | O_NONBLOCK);
  int one = 1;
  setsockopt(socket_fd, IPPROTO_TCP, TCP_NODELAY, &one, sizeof one);
  connection = socket_fd;
  state = kConnected;
  // The one connection is served alone, so the port is released at once.
  close(listener);
  listener = -1;
}

}  // namespace

extern "C" {

// Listens on the port (0 picks a free one) and returns it, or -1.
int board_listen(int port) {
  listener = socket(AF_INET, SOCK_STREAM, 0);
  if (listener < 0) {
    fail("socket");
    return -1;
  }
  int one = 1;
  setsockopt(listener, SOL_SOCKET, SO_REUSEADDR, &one, sizeof one);
  sockaddr_in address{};
  address.sin_family = AF_INET;
  address.sin_port = htons(static_cast<unsigned short>(port));
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  if (bind(listener, reinterpret_cast<sockaddr*>(&address), sizeof address) < 0) {
    fail("bind");
    return -1;
  }
  if (listen(listener, 1) < 0) {
    fail("listen");
    return -1;
  }
  socklen_t length = sizeof address;
  getsockname(listener, reinterpret_cast<sockaddr*>(&address), &length);
  fcntl(listener, F_SETFL, fcntl(listener, F_GETFL) | O_NONBLOCK);
  state = kWaiting;
  return ntohs(address.sin_port);
}

// Waits up to timeout_ms of wall time for the host to connect. Returns the state.
int board_accept(int timeout_ms) {
  if (state != kWaiting) return state;
  pollfd entry{listener, POLLIN, 0};
  if (poll(&entry, 1, timeout_ms) > 0) take_connection();
  return state;
}

// Moves bytes both ways without blocking. Returns the state.
int board_service() {
  if (state == kWaiting) take_connection();
  if (state != kConnected) return state;
  unsigned char buffer[4096];
  for (;;) {
    ssize_t count = recv(connection, buffer, sizeof buffer, 0);
    if (count > 0) {
      from_host.insert(from_host.end(), buffer, buffer + count);
      bytes_in += count;
      continue;
    }
    if (count == 0) {
      close_connection();
      return state;
    }
    if (errno == EAGAIN || errno == EWOULDBLOCK) break;
    if (errno == EINTR) continue;
    fail("recv");
    close_connection();
    return state;
  }
  std::size_t sent = 0;
  while (sent < to_host.size()) {
    ssize_t count = send(connection, to_host.data() + sent, to_host.size() - sent, MSG_NOSIGNAL);
    if (count > 0) {
      sent += static_cast<std::size_t>(count);
      continue;
    }
    if (count < 0 && errno == EINTR) continue;
    if (count < 0 && (errno == EAGAIN || errno == EWOULDBLOCK)) break;
    // A host that has gone ends the run like a closed connection.
    close_connection();
    return state;
  }
  to_host.erase(to_host.begin(), to_host.begin() + static_cast<long>(sent));
  bytes_out += static_cast<long long>(sent);
  return state;
}

// Next byte from the host, or -1 when none is waiting.
int board_next_byte() {
  if (from_host.empty()) return -1;
  int value = from_host.front();
  from_host.pop_front();
  return value;
}

void board_send_byte(int value) { to_host.push_back(static_cast<unsigned char>(value)); }

long long board_bytes_in() { return bytes_in; }
long long board_bytes_out() { return bytes_out; }

void board_close() { close_connection(); }

}  // extern "C"
